# Flow settings of level demod_150, the 150 MHz clk_dsp grade: level demod's settings
# (flow/config.mk), with the differences below. The hook scripts are level demod's, unchanged.
GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
GRADE_PROJECT := $(patsubst %/,%,$(dir $(GRADE_DIR)))

include $(GRADE_PROJECT)/flow/config.mk

# constraints of the grade; clk_dsp's period is read from its one line there
export SDC_FILE = $(GRADE_DIR)/constraints/flow.sdc
export DEMOD_CONSTRAINTS = $(GRADE_DIR)/constraints
export DEMOD_SDC = $(SDC_FILE)
DSP_PERIOD_NS := $(shell sed -n 's/^set dsp_period \([0-9.]*\)$$/\1/p' $(GRADE_DIR)/constraints/demod.sdc)
ifeq ($(DSP_PERIOD_NS),)
$(error grade_150/constraints/demod.sdc has no dsp_period line)
endif
# synthesis keeps level demod's area settings (ABC_AREA); only its clock follows the period
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(DSP_PERIOD_NS) * 1000 + 0.5 }')


# placement
# The pins go back to level demod's places (written from its placed database by
# grade_150/write_pin_places.tcl) before global placement, after the flow's pin placer has run, and
# the input registers are held beside them through global placement.
export PRE_GLOBAL_PLACE_TCL = $(GRADE_DIR)/place_inputs.tcl
export POST_GLOBAL_PLACE_TCL = $(GRADE_DIR)/release_inputs.tcl

# hold repair
# Hold is repaired with the smallest delay cell, in the flow and in the timing ECO. With dlygate4sd3_1
# the sample inputs overshot the 0.14 ns margin (+0.237 ns at the fast corner) and lost 0.93 ns of
# setup at the slow one, on a path that has 3.467 ns at 6.667 ns.
export DONT_USE_CELLS = sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

