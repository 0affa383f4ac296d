FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SIGNOFF ?= signoff

BUILD := $(CURDIR)/build
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/jessore_pdet/base
REPORTS := $(FLOW_WORK)/reports
OPENROAD := $(shell command -v openroad)
OPENROAD_RUN := $(OPENROAD) -exit -no_init -threads $(NUM_CORES)
FLOW_PERIOD := $(shell sed -n 's/^export CORE_PERIOD = //p' flow/config.mk)
export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME

ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(OPENROAD) YOSYS_EXE=$(shell command -v yosys)

.PHONY: synth floorplan place early timing picture check-floorplan check-floorplan-selftest \
	flow-ci ci clean cts route gds signoff

synth:
	$(ORFS) synth
	@grep -E "Chip area|cells$$" $(FLOW_WORK)/reports/ihp-sg13g2/jessore_pdet/base/synth_stat.txt | tail -2

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# judged on the placed database
early: place
	$(SIGNOFF) run signoff/jessore_pdet.toml --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early -j $(NUM_CORES)

check-floorplan: place
	PLACED_DB=$(RESULTS)/3_place.odb FLOW_SETTINGS=flow/config.mk \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# the check must fail on a floorplan that breaks its rules
check-floorplan-selftest:
	@if PLACED_DEF=tests/cases/floorplan_bad/placed.def FLOW_SETTINGS=tests/cases/floorplan_bad/config.mk \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a floorplan that breaks its rules"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

timing: place
	mkdir -p $(REPORTS)
	PLACED_DB=$(RESULTS)/3_place.odb REPORT=$(REPORTS)/placement_timing.txt CORE_PERIOD=$(FLOW_PERIOD) \
	  $(OPENROAD_RUN) flow/report_timing.tcl
	@head -5 $(REPORTS)/placement_timing.txt

picture: place
	PLACED_DB=$(RESULTS)/3_place.odb IMAGE=runs/placement.png \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_RUN) flow/picture.tcl

flow-ci: place early check-floorplan check-floorplan-selftest

ci: verify-ci flow-ci

clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports \
	  $(BUILD)/signoff/early

cts route gds signoff:
	@echo "make $@: not implemented yet; the flow ends at detailed placement"; exit 1

# verification targets
-include mk/*.mk
