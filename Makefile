# Physical flow on OpenROAD-flow-scripts. A stage reruns only when the content of its own inputs or
# of an earlier stage's inputs changes; the stamps under build/flow hold those hashes, not dates.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# clk_dsp period of level demod_150, from its constraints
GRADE_150_PERIOD := $(shell sed -n 's/^set dsp_period \([0-9.]*\)$$/\1/p' grade_150/constraints/demod.sdc)

# level demod_150, the 150 MHz clk_dsp grade (make ... LEVEL=demod_150), runs the same stages on
# release 1.1's RTL with settings and constraints of its own, in a work folder of its own
LEVEL ?= demod
ifeq ($(LEVEL),demod_150)
# the grade's flow runs at a pinned count, like level demod's
override NUM_CORES = 8
WORK_HOME ?= $(CURDIR)/build/grade_150/flow
FLOW_CONFIG ?= $(CURDIR)/grade_150/config.mk
CONSTRAINTS = grade_150/constraints
LEVEL_RTL = $(sort $(wildcard build/grade_150/src/rtl/*.sv grade_150/rtl/*.sv)) flow/config.mk
LEVEL_PLACE = $(addprefix grade_150/,pin_places.tcl place_inputs.tcl release_inputs.tcl)
RELEASE ?= 1.2
# flow/eco.tcl finds the constraints beside itself, so the grade runs it from a tree of links in which
# flow/constraints is the grade's folder
ECO_SCRIPT = build/grade_150/tree/flow/eco.tcl
export LEVEL_CONSTRAINTS = $(CURDIR)/grade_150/constraints
# the own simulations run at the grade's period, read from its constraints
export DSP_PERIOD_NS = $(GRADE_150_PERIOD)
LEVEL_SIM_ENV = DESIGN=grade_150/design.json
# the floorplan check: settings inherited from level demod's file, the fixed outline, and the planned
# size of the specification (section Speed grade 150)
LEVEL_TOML = signoff/demod_150.toml
LEVEL_OUT = build/signoff_150
LEVEL_CHECK = CHECK_CONFIG=flow/config.mk CHECK_PLANNED_CELLS=44000 CHECK_PINS=grade_150/pin_places.tcl \
	CHECK_OUTLINE="{$(shell sed -n 's/^export DIE_AREA = //p' $(FLOW_CONFIG))} {$(shell sed -n 's/^export CORE_AREA = //p' $(FLOW_CONFIG))}"
export LEVEL_DESIGN = $(CURDIR)/grade_150/design.json
else
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
CONSTRAINTS = flow/constraints
LEVEL_RTL = $(sort $(wildcard rtl/*.sv))
LEVEL_PLACE =
ECO_SCRIPT = flow/eco.tcl
LEVEL_SIM_ENV =
LEVEL_CHECK = CHECK_CONFIG=$(FLOW_CONFIG)
LEVEL_TOML = signoff/demod.toml
LEVEL_OUT = build/signoff
endif
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/hermippe_demod/base
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/hermippe_demod/base
STAMPS = $(WORK_HOME)/stamps

SYNTH_INPUTS = $(LEVEL_RTL) $(FLOW_CONFIG) $(sort $(wildcard $(CONSTRAINTS)/*.sdc))
FLOORPLAN_INPUTS = $(addprefix flow/,size_core.tcl scan_replace.tcl macro_place.tcl pins.tcl \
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
	check-floorplan check-flow check-clocks clean-flow aperture-off-source aperture-off-synth aperture-off-dump \
	aperture-off aperture-off-monitor-sims check-layout-floorplan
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
		openroad -no_init -exit $(ECO_SCRIPT) 2>&1 | tee $(WORK_HOME)/logs/ihp-sg13g2/hermippe_demod/eco/6_0_eco.log \
		&& test -f $(ECO_RESULTS)/6_1_fill.odb \
		&& $(ORFS) FLOW_VARIANT=eco do-6_report do-gds,$(STAMPS)/final.stamp,$(STAMPS)/eco.stamp)

# The release whose layout the views and own checks read: 1.1 is the aperture_off ECO on 1.0's
# layout (make views RELEASE=1.0 for the base).
RELEASE ?= 1.1
ifeq ($(RELEASE),1.2)
LAYOUT = $(ECO_RESULTS)
LAYOUT_STAGE = eco
LAYOUT_SYNTH = $(RESULTS)/1_2_yosys.v
VIEWS = build/views_1_2
PARASITICS ?= build/signoff_150/parasitics
export OWNCHECK_DIR = build/owncheck_1_2
FOURSTATE_ARGS = +ap_off
else ifeq ($(RELEASE),1.0)
LAYOUT = $(ECO_RESULTS)
LAYOUT_STAGE = eco
LAYOUT_SYNTH = $(RESULTS)/1_2_yosys.v
VIEWS = build/views_1_0
PARASITICS ?= build/signoff_full/parasitics
export OWNCHECK_DIR = build/owncheck
FOURSTATE_ARGS =
else
LAYOUT = $(APOFF_RESULTS)
LAYOUT_STAGE = aperture-off
LAYOUT_SYNTH = $(APOFF_SYNTH)
VIEWS = build/views
PARASITICS ?= build/signoff_aperture_off/parasitics
export OWNCHECK_DIR = build/owncheck_1_1
# the four-state runs write AP_OFF, which release 1.0 does not have
FOURSTATE_ARGS = +ap_off
endif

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

# functional ECO aperture_off: the patches of eco/aperture_off applied to a copy of the sources, and
# that copy synthesized with the frozen synthesis script and settings (again only when its RTL changed)
APOFF = build/aperture_off
APOFF_SRC = $(APOFF)/src
APOFF_STAMPS = $(APOFF)/stamps
APOFF_PATCHES = $(sort $(wildcard eco/aperture_off/*.patch))
APOFF_SOURCES = $(shell find rtl tb model tests -type f | sort)
APOFF_WORK = $(CURDIR)/$(APOFF)/flow
APOFF_SYNTH = $(APOFF_WORK)/results/ihp-sg13g2/hermippe_demod/base/1_2_yosys.v
aperture-off-source:
	$(call staged,$(APOFF_PATCHES) $(APOFF_SOURCES),mkdir -p $(APOFF_STAMPS) && rm -rf $(APOFF_SRC) \
		&& mkdir -p $(APOFF_SRC) && cp -r rtl tb model tests $(APOFF_SRC)/ \
		&& for patch in $(APOFF_PATCHES); do patch -s -p1 -d $(APOFF_SRC) < $$patch || exit 1; done,,$(APOFF_STAMPS)/source.stamp)

aperture-off-synth: aperture-off-source
	$(call staged,$(FLOW_CONFIG) $(sort $(wildcard flow/constraints/*.sdc)) $(APOFF_SRC)/rtl/*.sv,rm -rf $(APOFF_WORK) \
		&& $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(APOFF_WORK) \
		NUM_CORES=$(NUM_CORES) RTL_DIR=$(CURDIR)/$(APOFF_SRC)/rtl do-yosys-canonicalize do-yosys do-1_synth,,$(APOFF_STAMPS)/synth.stamp)

# the netlist patch, placement, clocks, scan, routing and repair on release 1.0's final layout, written
# as flow variant aperture_off and reported and streamed by the stock final steps
APOFF_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/hermippe_demod/aperture_off
APOFF_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/hermippe_demod/aperture_off
aperture-off-dump: aperture-off-synth synth
	$(call staged,eco/aperture_off/dump_netlist.tcl,PATCH_NETLIST=$(APOFF_SYNTH) PATCH_DUMP=$(APOFF)/patch.dump \
		openroad -no_init -exit eco/aperture_off/dump_netlist.tcl \
		&& PATCH_NETLIST=$(RESULTS)/1_2_yosys.v PATCH_DUMP=$(APOFF)/base.dump \
		openroad -no_init -exit eco/aperture_off/dump_netlist.tcl,$(APOFF_STAMPS)/synth.stamp $(STAMPS)/synth.stamp,$(APOFF_STAMPS)/dump.stamp)

APOFF_INPUTS = eco/aperture_off/eco.tcl flow/clock_domains.tcl flow/fastroute.tcl $(FLOW_CONFIG) \
	$(sort $(wildcard flow/constraints/*.sdc))
aperture-off: eco aperture-off-dump
	$(call staged,$(APOFF_INPUTS),mkdir -p $(APOFF_RESULTS) $(APOFF_LOGS) && rm -f $(APOFF_RESULTS)/6_1_fill.odb \
		&& APOFF_START_ODB=$(ECO_RESULTS)/6_final.odb APOFF_START_SPEF=$(ECO_RESULTS)/6_final.spef \
		APOFF_DUMP=$(APOFF)/patch.dump APOFF_BASE_DUMP=$(APOFF)/base.dump APOFF_OUT_DIR=$(APOFF_RESULTS) \
		NUM_CORES=$(NUM_CORES) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
		openroad -no_init -exit eco/aperture_off/eco.tcl 2>&1 | tee $(APOFF_LOGS)/6_0_aperture_off.log \
		&& test -f $(APOFF_RESULTS)/6_1_fill.odb \
		&& $(ORFS) FLOW_VARIANT=aperture_off do-6_report do-gds,$(STAMPS)/eco.stamp $(APOFF_STAMPS)/dump.stamp,$(STAMPS)/aperture_off.stamp)
# the configuration resend run of the extra bench on the patched copy; it leaves the copy as it is
aperture-off-monitor-sims:
	DESIGN=eco/aperture_off/design.json bash scripts/run_monitor_sim.sh

build/grade_150/tree/flow/eco.tcl: $(wildcard flow/*.tcl)
	rm -rf build/grade_150/tree && mkdir -p build/grade_150/tree/flow
	ln -s $(CURDIR)/flow/*.tcl build/grade_150/tree/flow/
	ln -s $(CURDIR)/grade_150/constraints build/grade_150/tree/flow/constraints

# any target of level demod_150, e.g. make grade-150-place; the grade's RTL is a patched copy of its
# own, since the sign-off runs of both levels patch their copies with faults
grade-150-%:
	$(MAKE) aperture-off-source APOFF=build/grade_150
	$(MAKE) $* LEVEL=demod_150

# continuous integration: synthesis through placement and the placed database's checks
ci-place: place check-flow check-floorplan

check-flow: place
	CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_init -exit scripts/check_flow.tcl

early: place
	signoff run $(LEVEL_TOML) --early $(RESULTS)/3_place.odb --out $(LEVEL_OUT)_early

check-clocks: $(LAYOUT_STAGE)
	status=0; \
	for mode in func shift capture; do \
		CHECK_MODE=$$mode CHECK_ODB=$(LAYOUT)/6_final.odb CHECK_SPEF=$(LAYOUT)/6_final.spef \
			openroad -no_init -exit scripts/check_clocks.tcl || status=1; \
	done; \
	exit $$status

# own simulations of the final layout
final-sims: test-view
	status=0; \
	bash scripts/run_scan_sim.sh --odb $(LAYOUT)/6_final.odb --stil $(VIEWS)/hermippe_demod.stil || status=1; \
	bash scripts/run_stil_sim.sh --odb $(LAYOUT)/6_final.odb --stil $(VIEWS)/hermippe_demod.stil || status=1; \
	bash scripts/run_fourstate_sim.sh $(LAYOUT_SYNTH) $(FOURSTATE_ARGS) || status=1; \
	bash scripts/run_fourstate_sim.sh $(LAYOUT)/6_final.odb $(FOURSTATE_ARGS) || status=1; \
	bash scripts/run_fourstate_sim.sh $(LAYOUT)/6_final.odb +reset_at_zero $(FOURSTATE_ARGS) || status=1; \
	bash scripts/run_controller_sim.sh || status=1; \
	exit $$status

# full sign-off from a clean build: the base, its timing ECO and the aperture_off ECO (8 threads); then
# the command on those two layouts in the background while the flow of level demod_150 runs (8 threads);
# then the command on the grade's layout in the background while the own checks of the three releases
# run one after another; the views of each release once its command has written the parasitics they
# take. The checks and views run even when the command fails, and the target fails when any part
# failed (SIGNOFF_FLAGS=--record renews runs/signoff.csv).
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) clean-flow
	rm -rf build/views build/views_1_0 build/views_1_2 build/owncheck build/owncheck_1_1 build/owncheck_1_2 \
		build/signoff_full build/signoff_aperture_off build/signoff_150 $(APOFF) build/grade_150
	$(MAKE) aperture-off
	status=0; \
	( signoff run signoff/demod.toml $(SIGNOFF_FLAGS) --out build/signoff_full > build/signoff_full.log 2>&1; \
		base=$$?; \
		signoff run signoff/demod_aperture_off.toml $(SIGNOFF_FLAGS) --out build/signoff_aperture_off \
			> build/signoff_aperture_off.log 2>&1 && exit $$base ) & \
	command=$$!; \
	$(MAKE) grade-150-eco > build/grade_150_flow.log 2>&1 || { status=1; tail -30 build/grade_150_flow.log; \
		echo "signoff: the flow of level demod_150 failed"; }; \
	signoff run signoff/demod_150.toml $(SIGNOFF_FLAGS) --out build/signoff_150 > build/signoff_150.log 2>&1 & \
	grade=$$!; \
	for release in 1.0 1.1; do \
		for check in check-floorplan check-layout-floorplan check-clocks final-sims; do \
			$(MAKE) $$check RELEASE=$$release || { status=1; echo "signoff: $$check of release $$release failed"; }; \
		done; \
	done; \
	for check in check-floorplan check-layout-floorplan check-clocks final-sims; do \
		$(MAKE) grade-150-$$check || { status=1; echo "signoff: $$check of release 1.2 failed"; }; \
	done; \
	wait $$command || { status=1; echo "signoff: the sign-off command failed on demod or demod_aperture_off"; }; \
	for release in 1.0 1.1; do \
		$(MAKE) views RELEASE=$$release || { status=1; echo "signoff: views of release $$release failed"; }; \
	done; \
	wait $$grade || { status=1; echo "signoff: the sign-off command failed on demod_150"; }; \
	$(MAKE) grade-150-views || { status=1; echo "signoff: views of release 1.2 failed"; }; \
	tail -40 build/signoff_full.log build/signoff_aperture_off.log build/signoff_150.log; \
	exit $$status

# the floorplan and scan targets held on a release's final layout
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
test: model-test function ci-place early own-sims monitor-sims ap-off-timing-sims grade-150-ci

# level demod_150 in CI: its lock, design file and bench on the patched copy, synthesis through
# placement with the flow and floorplan checks, and the early sign-off of its placed database
.PHONY: grade-150-ci
grade-150-ci: pin-places-check
	$(MAKE) aperture-off-source APOFF=build/grade_150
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

# AP_OFF timing across the clocks on the patched RTL at both levels' periods
.PHONY: ap-off-timing-sims
ap-off-timing-sims: aperture-off-source
	DSP_PERIOD_NS=7.518 bash scripts/run_ap_off_timing_sim.sh
	$(MAKE) aperture-off-source APOFF=build/grade_150
	DESIGN=grade_150/design.json DSP_PERIOD_NS=$(GRADE_150_PERIOD) \
		OWNCHECK_DIR=build/owncheck_1_2 bash scripts/run_ap_off_timing_sim.sh

# the configuration resend run of the extra bench on the RTL, with the bound monitors
.PHONY: monitor-sims
monitor-sims:
	$(LEVEL_SIM_ENV) bash scripts/run_monitor_sim.sh
