# Physical flow on OpenROAD-flow-scripts. A stage reruns only when the content of its own inputs or
# of an earlier stage's inputs changes; the stamps under build/flow hold those hashes, not dates.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/hermippe_demod/base
REPORTS = $(WORK_HOME)/reports/ihp-sg13g2/hermippe_demod/base
STAMPS = $(WORK_HOME)/stamps

SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) $(FLOW_CONFIG) $(sort $(wildcard flow/constraints/*.sdc))
FLOORPLAN_INPUTS = $(addprefix flow/,size_core.tcl scan_replace.tcl macro_place.tcl pins.tcl \
	pdn.tcl make_tracks.tcl fastroute.tcl)
PLACE_INPUTS = flow/pins.tcl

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

.PHONY: all synth floorplan place check-floorplan clean-flow
all: place

synth:
	$(call staged,$(SYNTH_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys do-1_synth,,$(STAMPS)/synth.stamp)

floorplan: synth
	$(call staged,$(FLOORPLAN_INPUTS),$(ORFS) do-floorplan,$(STAMPS)/synth.stamp,$(STAMPS)/floorplan.stamp)

place: floorplan
	$(call staged,$(PLACE_INPUTS),$(ORFS) do-place,$(STAMPS)/floorplan.stamp,$(STAMPS)/place.stamp)

check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_CONFIG) CHECK_SYNTH_STAT=$(REPORTS)/synth_stat.txt \
		openroad -no_init -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK_HOME)
