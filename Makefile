# Physical flow on OpenROAD-flow-scripts. A stage reruns only when the content of its own inputs or
# of an earlier stage's inputs changes; the stamps under build/flow hold those hashes, not dates.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8

# clk_dsp period of level demod_150, from its constraints
GRADE_150_PERIOD := $(shell sed -n 's/^set dsp_period \([0-9.]*\)$$/\1/p' grade_150/constraints/demod.sdc)

# the frozen outline of both levels, die and core boxes in um
OUTLINE = "{$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)} {$(shell sed -n 's/^export CORE_AREA = //p' flow/config.mk)}"

# level demod_150, the 150 MHz clk_dsp grade (make ... LEVEL=demod_150 or make grade-150-...), runs the
# same stages on the same RTL with settings and constraints of its own, in a work folder of its own
LEVEL ?= demod
ifeq ($(LEVEL),demod_150)
# the grade's flow runs at a pinned count, like level demod's
override NUM_CORES = 8
WORK_HOME ?= $(CURDIR)/build/grade_150/flow
FLOW_CONFIG ?= $(CURDIR)/grade_150/config.mk
CONSTRAINTS = grade_150/constraints
LEVEL_RTL = $(sort $(wildcard rtl/*.sv)) flow/config.mk
LEVEL_PLACE = $(addprefix grade_150/,pin_places.tcl place_inputs.tcl release_inputs.tcl)
# flow/eco.tcl finds the constraints beside itself, so the grade runs it from a tree of links in which
# flow/constraints is the grade's folder
ECO_SCRIPT = build/grade_150/tree/flow/eco.tcl
export LEVEL_CONSTRAINTS = $(CURDIR)/grade_150/constraints
# the own simulations run at the grade's period, read from its constraints
export DSP_PERIOD_NS = $(GRADE_150_PERIOD)
LEVEL_SIM_ENV = DESIGN=grade_150/design.json
# the floorplan check: settings inherited from level demod's file, the fixed outline, and the grade's
# planning figure for its size
LEVEL_TOML = signoff/demod_150.toml
LEVEL_OUT = build/signoff_150
VIEWS = build/views_150
export OWNCHECK_DIR = build/owncheck_150
LEVEL_CHECK = CHECK_CONFIG=flow/config.mk CHECK_CELL_PLAN=44000 CHECK_PINS=grade_150/pin_places.tcl CHECK_OUTLINE=$(OUTLINE)
export LEVEL_DESIGN = $(CURDIR)/grade_150/design.json
else
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
CONSTRAINTS = flow/constraints
LEVEL_RTL = $(sort $(wildcard rtl/*.sv))
LEVEL_PLACE =
ECO_SCRIPT = flow/eco.tcl
LEVEL_SIM_ENV =
LEVEL_CHECK = CHECK_CONFIG=$(FLOW_CONFIG) CHECK_OUTLINE=$(OUTLINE)
LEVEL_TOML = signoff/demod.toml
LEVEL_OUT = build/signoff_demod
VIEWS = build/views
export OWNCHECK_DIR = build/owncheck
# a level demod make started from the grade's must not take the grade's settings
unexport LEVEL_CONSTRAINTS DSP_PERIOD_NS LEVEL_DESIGN
endif
# the sign-off run of the level writes the extraction of each corner, which the clock check and the
# views read
PARASITICS = $(LEVEL_OUT)/parasitics
# cells the level's settings keep out of the flow, on top of the platform's list
LEVEL_DONT_USE = $(shell sed -n 's/^export DONT_USE_CELLS = //p' $(FLOW_CONFIG))
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/hermippe_demod/base
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/hermippe_demod/base
STAMPS = $(WORK_HOME)/stamps

SYNTH_INPUTS = $(LEVEL_RTL) $(FLOW_CONFIG) $(sort $(wildcard $(CONSTRAINTS)/*.sdc))
FLOORPLAN_INPUTS = $(addprefix flow/,scan_replace.tcl macro_place.tcl pins.tcl \
	pdn.tcl make_tracks.tcl fastroute.tcl)
PLACE_INPUTS = flow/pins.tcl flow/scan_stitch.tcl flow/clock_domains.tcl flow/connect_supplies.tcl $(LEVEL_PLACE)
CTS_INPUTS = flow/clock_prep.tcl flow/post_cts.tcl flow/clock_domains.tcl flow/long_nets.tcl
GRT_INPUTS = flow/antennas.tcl

# run command $(2) unless the hash of files $(1) and earlier stamp $(3) equals stamp $(4)
define staged
	@mkdir -p $(STAMPS)
	@hash=$$( (echo $(1); cat $(1) $(3)) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(4) 2>/dev/null)" = "$$hash" ]; then \
		echo "$(basename $(notdir $(4))): up to date"; \
	else \
		rm -f $(4) && $(2) && echo $$hash > $(4); \
	fi
endef

.PHONY: all synth floorplan place cts grt route final eco test-view views final-sims ci-place early signoff \
	check-floorplan check-flow check-clocks check-dont-use clean-flow check-layout-floorplan
all: place

synth:
	$(call staged,$(SYNTH_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys do-1_synth,,$(STAMPS)/synth.stamp)

floorplan: synth
	$(call staged,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan,$(STAMPS)/synth.stamp,$(STAMPS)/floorplan.stamp)

place: floorplan
	$(call staged,$(PLACE_INPUTS),$(ORFS) do-place,$(STAMPS)/floorplan.stamp,$(STAMPS)/place.stamp)

cts: place
	$(call staged,$(CTS_INPUTS),$(ORFS) do-cts,$(STAMPS)/place.stamp,$(STAMPS)/cts.stamp)

grt: cts
	$(call staged,$(GRT_INPUTS),$(ORFS) do-5_1_grt,$(STAMPS)/cts.stamp,$(STAMPS)/grt.stamp)

route: grt
	$(call staged,,$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(STAMPS)/grt.stamp,$(STAMPS)/route.stamp)

final: route
	$(call staged,,$(ORFS) do-finish do-gds,$(STAMPS)/route.stamp,$(STAMPS)/final.stamp)

# timing ECO on the routed database, written as a flow variant of its own and reported and
# streamed by the stock final steps
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/hermippe_demod/eco
# the grade's settings file includes level demod's, where the margin is set
HOLD_SLACK_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(FLOW_CONFIG) flow/config.mk | head -1)
ECO_INPUTS = flow/eco.tcl flow/long_nets.tcl flow/clock_domains.tcl $(FLOW_CONFIG) $(sort $(wildcard $(CONSTRAINTS)/*.sdc))
eco: final $(ECO_SCRIPT)
	$(call staged,$(ECO_INPUTS),mkdir -p $(ECO_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/hermippe_demod/eco \
		&& rm -f $(ECO_RESULTS)/6_1_fill.odb \
		&& ECO_ODB=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef ECO_OUT_DIR=$(ECO_RESULTS) NUM_CORES=$(NUM_CORES) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
		ECO_DONT_USE="$(LEVEL_DONT_USE)" openroad -no_init -exit $(ECO_SCRIPT) 2>&1 | tee $(WORK_HOME)/logs/ihp-sg13g2/hermippe_demod/eco/6_0_eco.log \
		&& test -f $(ECO_RESULTS)/6_1_fill.odb \
		&& $(ORFS) FLOW_VARIANT=eco do-6_report do-gds,$(STAMPS)/final.stamp,$(STAMPS)/eco.stamp)

# the layout that the own checks and views read: the timing ECO's result
LAYOUT = $(ECO_RESULTS)
LAYOUT_STAGE = eco
LAYOUT_SYNTH = $(RESULTS)/1_2_yosys.v

# hand-off views of the final layout: LEF, GDS, netlist, the test view, the sign-off extraction of
# each corner, and for each corner the stand-alone SDC of every mode (read back and checked) and the
# max and min Liberty views of func and shift (compared with flat timing); the SPEF comes from the
# sign-off run. For each mode the late session runs first, since the min view starts from its file.
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
test-view: $(LAYOUT_STAGE)
	mkdir -p $(VIEWS)
	TEST_VIEW_ODB=$(LAYOUT)/6_final.odb TEST_VIEW_DIR=$(VIEWS) openroad -no_init -threads 4 -exit scripts/write_test_view.tcl

views: $(LAYOUT_STAGE) test-view
	rm -rf $(VIEWS)/spef $(VIEWS)/logs $(VIEWS)/lib $(VIEWS)/sdc $(VIEWS)/work && mkdir -p $(VIEWS)/spef $(VIEWS)/logs
	VIEW=lef VIEW_ODB=$(LAYOUT)/6_final.odb VIEW_DIR=$(VIEWS) openroad -no_init -threads 4 -exit scripts/write_views.tcl
	cp $(LAYOUT)/6_final.gds $(VIEWS)/hermippe_demod.gds
	cp $(LAYOUT)/6_final.v $(VIEWS)/hermippe_demod.v
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		test -f $(PARASITICS)/$$corner.spef || { echo "views: $(PARASITICS)/$$corner.spef missing"; exit 1; }; \
		cp $(PARASITICS)/$$corner.spef $(VIEWS)/spef/; \
		for mode in func shift capture; do \
			log=$(VIEWS)/logs/$${mode}_$$corner; \
			export HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(VIEWS) \
				HANDOFF_ODB=$(LAYOUT)/6_final.odb HANDOFF_SPEF=$(VIEWS)/spef/$$corner.spef; \
			openroad -no_init -threads 4 -exit scripts/write_handoff_sdc.tcl > $$log.handoff.log 2>&1 || { tail -3 $$log.handoff.log; exit 1; }; \
			openroad -no_init -threads 4 -exit scripts/read_handoff_sdc.tcl > $$log.readback.log 2>&1 || status=1; \
			HANDOFF_NETLIST=$(LAYOUT)/6_final.v sta -no_init -exit scripts/read_handoff_sdc.tcl \
				> $$log.bare.log 2>&1 || status=1; \
			grep -h "readback: PASS\|readback: FAIL [0-9]" $$log.readback.log $$log.bare.log || status=1; \
		done; \
		for mode in func shift; do \
			for side in late early; do \
				log=$(VIEWS)/logs/view_$${mode}_$${side}_$$corner.log; \
				VIEW=$$corner VIEW_MODE=$$mode VIEW_SIDE=$$side VIEW_DIR=$(VIEWS) VIEW_ODB=$(LAYOUT)/6_final.odb \
					VIEW_SPEF=$(VIEWS)/spef/$$corner.spef openroad -no_init -threads 4 -exit scripts/write_views.tcl \
					> $$log 2>&1 || { tail -3 $$log; exit 1; }; \
			done; \
		done; \
		for pair in func:func func:capture shift:shift; do \
			log=$(VIEWS)/logs/compare_$${pair%:*}_$${pair#*:}_$$corner; \
			export VIEW=$$corner VIEW_MODE=$${pair%:*} COMPARE_MODE=$${pair#*:} VIEW_DIR=$(VIEWS); \
			COMPARE_ODB=$(LAYOUT)/6_final.odb COMPARE_SPEF=$(VIEWS)/spef/$$corner.spef \
				openroad -no_init -threads 4 -exit scripts/compare_views.tcl > $$log.flat.log 2>&1 || { tail -3 $$log.flat.log; exit 1; }; \
			sta -no_init -exit scripts/compare_views.tcl > $$log.log 2>&1 || status=1; \
			grep -h "compare: PASS\|compare: FAIL [0-9]" $$log.log || status=1; \
		done; \
	done; \
	exit $$status

build/grade_150/tree/flow/eco.tcl: $(wildcard flow/*.tcl)
	rm -rf build/grade_150/tree && mkdir -p build/grade_150/tree/flow
	ln -s $(CURDIR)/flow/*.tcl build/grade_150/tree/flow/
	ln -s $(CURDIR)/grade_150/constraints build/grade_150/tree/flow/constraints

# any target of level demod_150, e.g. make grade-150-place
grade-150-%:
	$(MAKE) $* LEVEL=demod_150

# continuous integration: synthesis through placement and the placed database's checks
ci-place: place check-flow check-floorplan

check-flow: place
	CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit scripts/check_flow.tcl

early: place
	signoff run $(LEVEL_TOML) --early $(RESULTS)/3_place.odb --out $(LEVEL_OUT)_early

# clock trees on the sign-off run's slow extraction, so that run must have ended
check-clocks: $(LAYOUT_STAGE)
	status=0; \
	for mode in func shift capture; do \
		CHECK_MODE=$$mode CHECK_ODB=$(LAYOUT)/6_final.odb CHECK_SPEF=$(PARASITICS)/slow_1p08V_125C.spef \
			openroad -no_init -exit scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# the final netlist against the level's own don't-use list
check-dont-use: $(LAYOUT_STAGE)
	bash scripts/check_dont_use.sh $(LAYOUT)/6_final.v $(LEVEL_DONT_USE)

# own simulations of the final layout
final-sims: test-view
	status=0; \
	bash scripts/run_scan_sim.sh --odb $(LAYOUT)/6_final.odb --stil $(VIEWS)/hermippe_demod.stil || status=1; \
	bash scripts/run_stil_sim.sh --odb $(LAYOUT)/6_final.odb --stil $(VIEWS)/hermippe_demod.stil || status=1; \
	bash scripts/run_fourstate_sim.sh $(LAYOUT_SYNTH) +ap_off || status=1; \
	bash scripts/run_fourstate_sim.sh $(LAYOUT)/6_final.odb +ap_off || status=1; \
	bash scripts/run_fourstate_sim.sh $(LAYOUT)/6_final.odb +reset_at_zero +ap_off || status=1; \
	bash scripts/run_controller_sim.sh || status=1; \
	exit $$status

# Full sign-off from a clean checkout or build. The flows and timing ECOs of both levels run side by side (8
# threads each). Then each level runs the command in the background and its own checks meanwhile,
# and the clock check and views once the command has written the parasitics they read. Every part
# runs even when another failed, and the target fails when any part failed. It ends with a summary:
# each level's verdict, the parts that failed and the FAIL lines of the own checks (SIGNOFF_FLAGS=--record
# renews runs/signoff.csv).
SIGNOFF_FLAGS ?=
signoff:
	rm -rf build/flow build/grade_150 build/signoff_demod build/signoff_150 build/views build/views_150 \
		build/owncheck build/owncheck_150
	mkdir -p build
	status=0; \
	$(MAKE) eco LEVEL=demod > build/flow_demod.log 2>&1 & \
	demod=$$!; \
	$(MAKE) eco LEVEL=demod_150 > build/flow_demod_150.log 2>&1 & \
	grade=$$!; \
	levels=; \
	wait $$demod && levels=demod || { status=1; tail -30 build/flow_demod.log; echo "signoff: the flow of level demod failed"; }; \
	wait $$grade && levels="$$levels demod_150" || { status=1; tail -30 build/flow_demod_150.log; \
		echo "signoff: the flow of level demod_150 failed"; }; \
	jobs=; \
	for level in $$levels; do \
		$(MAKE) signoff-level LEVEL=$$level > build/signoff_level_$$level.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $$levels; do tail -60 build/signoff_level_$$level.log; done; \
	echo "signoff: summary"; \
	for level in $$levels; do grep -h "^SIGNOFF \|^signoff: \|^FAIL " build/signoff_level_$$level.log; done; \
	exit $$status

# the command and the own checks of one level on its built layout, for make signoff
LEVEL_CHECKS = check-floorplan check-layout-floorplan check-dont-use final-sims
.PHONY: signoff-level
signoff-level:
	status=0; \
	signoff run $(LEVEL_TOML) $(SIGNOFF_FLAGS) --out $(LEVEL_OUT) > $(LEVEL_OUT).log 2>&1 & \
	command=$$!; \
	for check in $(LEVEL_CHECKS); do \
		$(MAKE) $$check || { status=1; echo "signoff: $$check of level $(LEVEL) failed"; }; \
	done; \
	wait $$command || { status=1; echo "signoff: the sign-off command failed on level $(LEVEL)"; }; \
	for check in check-clocks views; do \
		$(MAKE) $$check || { status=1; echo "signoff: $$check of level $(LEVEL) failed"; }; \
	done; \
	tail -40 $(LEVEL_OUT).log; \
	exit $$status

# the floorplan and scan targets held on a level's final layout
check-layout-floorplan: $(LAYOUT_STAGE)
	CHECK_ODB=$(LAYOUT)/6_final.odb $(LEVEL_CHECK) CHECK_SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb $(LEVEL_CHECK) CHECK_SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		openroad -no_init -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK_HOME)

# checks of every landing, run by .ci/run
.PHONY: test model-test function own-sims
test: model-test taps-check channel-sim function ci-place early own-sims monitor-sims ap-off-timing-sims grade-150-ci

# EQ_TAPS other than 2 must stop elaboration
.PHONY: taps-check channel-sim
taps-check:
	bash scripts/check_taps.sh

# the RTL on the clean channels clean_a and clean_b and on the weak link through a clipped surge
channel-sim:
	bash scripts/run_channel_sim.sh

# level demod_150 in CI: its lock, design file and bench, synthesis through placement with the flow
# and floorplan checks, and the early sign-off of its placed database
.PHONY: grade-150-ci
grade-150-ci: pin-places-check
	signoff run signoff/demod_150.toml --only lock,design,bench --out build/signoff_150_design
	$(MAKE) grade-150-ci-place grade-150-early

# the grade's committed pin places against those written again from level demod's placed database
.PHONY: pin-places-check
pin-places-check: place
	PINS_ODB=$(RESULTS)/3_place.odb PINS_OUT=$(CURDIR)/build/pin_places.tcl openroad -no_init -exit grade_150/write_pin_places.tcl
	diff grade_150/pin_places.tcl build/pin_places.tcl

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

function:
	signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

own-sims: place
	bash scripts/run_controller_sim.sh
	bash scripts/run_fourstate_sim.sh
	bash scripts/run_scan_sim.sh

# AP_OFF timing across the clocks at both levels' periods
.PHONY: ap-off-timing-sims
ap-off-timing-sims:
	DSP_PERIOD_NS=7.518 bash scripts/run_ap_off_timing_sim.sh
	DESIGN=grade_150/design.json DSP_PERIOD_NS=$(GRADE_150_PERIOD) \
		OWNCHECK_DIR=build/owncheck_150 bash scripts/run_ap_off_timing_sim.sh

# the configuration resend run of the extra bench on the RTL, with the bound monitors
.PHONY: monitor-sims
monitor-sims:
	$(LEVEL_SIM_ENV) bash scripts/run_monitor_sim.sh
