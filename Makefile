FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
SIGNOFF ?= signoff

BUILD ?= $(CURDIR)/build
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

.PHONY: unit-size synth floorplan place early timing picture check-floorplan check-floorplan-selftest floorplan-tables \
	flow-ci ci clean cts route gds signoff own-checks check-floorplan-routed sram-offset routed-timing routed-picture \
	repeater-chains path-picture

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

# Pins, outline, srams, rows and power grid of release 2.0, written from
# its revision A into the committed tables. FLOORPLAN_SOURCE_DB names that
# database and FLOORPLAN_SOURCE says which it is.
FLOORPLAN_TABLES := PIN_TABLE=flow/pins.csv FLOORPLAN_TABLE=flow/floorplan.csv GRID_TABLE=flow/grid.csv
FLOORPLAN_SOURCE ?= revision A of release 2.0 (commit 55ece16), 6_final.odb
floorplan-tables:
	@test -n "$(FLOORPLAN_SOURCE_DB)" || { echo "floorplan-tables: set FLOORPLAN_SOURCE_DB"; exit 1; }
	TABLE_SOURCE_DB=$(FLOORPLAN_SOURCE_DB) TABLE_SOURCE="$(FLOORPLAN_SOURCE)" $(FLOORPLAN_TABLES) \
	  $(OPENROAD_RUN) scripts/floorplan_tables.tcl

check-floorplan: place
	PLACED_DB=$(RESULTS)/3_place.odb FLOW_SETTINGS=flow/config.mk $(FLOORPLAN_TABLES) \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-routed:
	PLACED_DB=$(REVA)/6_final.odb CHECK_STAGE=routed FLOW_SETTINGS=flow/config.mk $(FLOORPLAN_TABLES) \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must fail on a floorplan that breaks its rules, and on copies
# of the placed database with one pin or one sram changed, each for the
# reason that tests/cases/floorplan_moved/expected.txt gives.
FLOORPLAN_SELFTEST_DIR := $(BUILD)/floorplan_selftest
check-floorplan-selftest: place
	@if PLACED_DEF=tests/cases/floorplan_bad/placed.def FLOW_SETTINGS=tests/cases/floorplan_bad/config.mk \
	  $(FLOORPLAN_TABLES) $(OPENROAD_RUN) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a floorplan that breaks its rules"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi
	@mkdir -p $(FLOORPLAN_SELFTEST_DIR); test -f $(RESULTS)/3_place.odb || { echo "no placed database"; exit 1; }; \
	status=0; while read -r move refusal; do \
	  log=$(FLOORPLAN_SELFTEST_DIR)/$$move.log; \
	  SOURCE_DB=$(RESULTS)/3_place.odb OUT_DB=$(FLOORPLAN_SELFTEST_DIR)/$$move.odb MOVE=$$move \
	    $(OPENROAD_RUN) tests/cases/floorplan_moved/move.tcl > $$log 2>&1 || { echo "$$move: no scratch copy"; status=1; continue; }; \
	  if PLACED_DB=$(FLOORPLAN_SELFTEST_DIR)/$$move.odb FLOW_SETTINGS=flow/config.mk $(FLOORPLAN_TABLES) \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "check_floorplan passed the copy with $$move changed"; status=1; \
	  elif grep -q -- "$$refusal" $$log; then \
	    echo "check_floorplan rejected the copy with $$move changed, as it must: $$(grep -o -- "$$refusal" $$log | head -1)"; \
	  else \
	    echo "check_floorplan rejected the copy with $$move changed, but not for its reason ($$log)"; status=1; \
	  fi; \
	done < tests/cases/floorplan_moved/expected.txt; exit $$status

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

cts:
	$(ORFS) cts
	@cat $(REPORTS)/ihp-sg13g2/jessore_pdet/base/4_cts_timing.txt | head -3

route:
	$(ORFS) route
	@cat $(REPORTS)/ihp-sg13g2/jessore_pdet/base/5_grt_timing.txt | head -3

gds:
	$(ORFS) finish

# the sram clock pins against their registers, on the latest database
sram-offset:
	@for stage in 6_final 5_route 4_cts; do test -f $(RESULTS)/$$stage.odb && break; done; \
	  test -f $(RESULTS)/$$stage.odb || { echo "sram-offset: no database after the clock tree"; exit 1; }; \
	  OFFSET_DB=$(RESULTS)/$$stage.odb OFFSET_SPEF=$(RESULTS)/$$stage.spef \
	  $(OPENROAD_RUN) scripts/sram_clock_offset.tcl

# routed slack of the base run by mode and corner, as sign-off times it:
# func at the flow period and at revision A's, shift at its own
ROUTED_TIMING_DB ?= $(RESULTS)/6_final.odb
routed-timing:
	@for run in func:8.333 func:8.68 shift:20.0; do for corner in slow typ fast; do \
	  mode=$${run%:*}; period=$${run#*:}; report=$(REPORTS)/ihp-sg13g2/jessore_pdet/base/6_timing_$${mode}_$${period}_$$corner.txt; \
	  ROUTED_DB=$(ROUTED_TIMING_DB) SPEF=$(basename $(ROUTED_TIMING_DB)).spef MODE=$$mode CORE_PERIOD=$$period \
	    CORNER=$$corner REPORT=$$report $(OPENROAD_RUN) scripts/routed_timing.tcl > /dev/null || exit 1; \
	  sed -n 2p $$report | sed "s/^/$$mode $$period /"; \
	done; done

# Runs of repair buffers on the setup paths near the worst, at the flow
# period, on a routed database with its extracted wires or, with
# REPEATER_SPEF empty, on a global-route database with its own routes.
REPEATER_DB ?= $(REVB)/6_final.odb
REPEATER_SPEF ?= $(basename $(REPEATER_DB)).spef
repeater-chains:
	@mkdir -p $(REPORTS)/ihp-sg13g2/jessore_pdet
	CHAINS_DB=$(REPEATER_DB) CHAINS_SPEF=$(REPEATER_SPEF) CORE_PERIOD=$(FLOW_PERIOD) \
	  CHAINS_REPORT=$(REPORTS)/ihp-sg13g2/jessore_pdet/repeater_chains.txt \
	  $(OPENROAD_RUN) scripts/repeater_chains.tcl

# the worst setup path through one pin, over the whole die, with its long
# hops and the scan neighbours of its two flops drawn as rulers
PICTURE_DB ?= $(RESULTS)/5_1_grt.odb
PICTURE_THROUGH ?= u_mixer.sum[8]$$_DFFE_PP_/D
path-picture:
	@mkdir -p $(REPORTS)/ihp-sg13g2/jessore_pdet
	PICTURE_DB=$(PICTURE_DB) PICTURE_THROUGH='$(PICTURE_THROUGH)' CORE_PERIOD=$(FLOW_PERIOD) \
	  IMAGE=$(REPORTS)/ihp-sg13g2/jessore_pdet/path.png \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_RUN) scripts/path_picture.tcl
	convert $(REPORTS)/ihp-sg13g2/jessore_pdet/path.png -resize 1100x -colors 64 PNG8:runs/placement-6.png

routed-picture:
	ROUTED_DB=$(REVA)/6_final.odb IMAGE=$(REPORTS)/ihp-sg13g2/jessore_pdet/base/routed.png \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_RUN) flow/picture_routed.tcl
	convert $(REPORTS)/ihp-sg13g2/jessore_pdet/base/routed.png -resize 900x -colors 64 PNG8:runs/routed.png

# The whole sign-off of both revisions, then the own checks on each
# database and the hand-off views. Revision A's sign-off runs while the ECO
# builds revision B, and the base run's DRC beside revision B's sign-off.
# Idle power reads the typical-corner parasitics that sign-off extracted,
# and revision B is judged at its own period.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, one revision at a time.
SIGNOFF_ARGS ?=
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_OUT := $(SIGNOFF_DIR)/jessore_pdet
SIGNOFF_OUT_B := $(SIGNOFF_DIR)/jessore_pdet_b
SIGNOFF_JOBS ?= 7
TYP_SPEF := parasitics/typ_1p20V_25C.spef

signoff: reva
	@mkdir -p $(SIGNOFF_DIR); status=0; date +%s > $(SIGNOFF_DIR)/started; \
	$(SIGNOFF) run signoff/jessore_pdet.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_DIR)/jessore_pdet.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory revb > $(SIGNOFF_DIR)/revb.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory base-drc > $(SIGNOFF_DIR)/base_drc.log 2>&1 & base=$$!; \
	case "$(SIGNOFF_ARGS)" in *--record*) wait $$first || status=1; first=;; esac; \
	$(SIGNOFF) run signoff/jessore_pdet_b.toml --out $(SIGNOFF_OUT_B) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_DIR)/jessore_pdet_b.log 2>&1 || status=1; \
	[ -z "$$first" ] || wait $$first || status=1; \
	wait $$base || status=1; \
	scripts/own_checks.sh a $(REVA)/6_final.odb 8.68 $(SIGNOFF_OUT)/$(TYP_SPEF) > /dev/null 2>&1 & own=$$!; \
	scripts/own_checks.sh b $(REVB)/6_final.odb 8.333 $(SIGNOFF_OUT_B)/$(TYP_SPEF) > /dev/null 2>&1 || status=1; \
	wait $$own || status=1; \
	$(MAKE) --no-print-directory -j2 views > $(SIGNOFF_DIR)/views.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory views-selftest > $(SIGNOFF_DIR)/views_selftest.log 2>&1 || status=1; \
	scripts/signoff_summary.sh || status=1; \
	exit $$status

# sign-off's layout checks on the base run's own database, before any ECO
BASE_CONFIG := build/signoff/jessore_pdet_base.toml
base-drc: gds
	@mkdir -p $(SIGNOFF_DIR)
	sed 's|/reva/6_final|/base/6_final|' signoff/jessore_pdet.toml > $(BASE_CONFIG)
	@grep -q '^odb = ".*/base/6_final.odb"' $(BASE_CONFIG) && grep -q '^gds = ".*/base/6_final.gds"' $(BASE_CONFIG) \
	  || { echo "base-drc: $(BASE_CONFIG) does not name the base run's database"; exit 1; }
	$(SIGNOFF) run $(BASE_CONFIG) --only drc --out $(SIGNOFF_DIR)/base_drc -j 3

own-checks:
	scripts/own_checks.sh a $(REVA)/6_final.odb 8.68 $(wildcard $(SIGNOFF_OUT)/$(TYP_SPEF))

own-checks-b:
	scripts/own_checks.sh b $(REVB)/6_final.odb 8.333 $(wildcard $(SIGNOFF_OUT_B)/$(TYP_SPEF))

# verification targets
-include mk/*.mk

# Timing ECOs on routed databases (eco/timing_eco.tcl), each in a flow
# variant of its own and followed by the flow's fill, final report and GDS
# steps: reva mends the base run's last misses at revision A's period, and
# revb takes revision A to 120 MHz. The base run is not touched.
VARIANTS := $(FLOW_WORK)/results/ihp-sg13g2/jessore_pdet
REVA := $(VARIANTS)/reva
REVB := $(VARIANTS)/revb
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Setup margin of each stage's resizer view. Revision B's is 0.5 ns: the
# resizer times the nets that it changes optimistically, and at 0.15 ns it
# stopped after one resized cell, +0.155 ns in its view and -0.020 ns once
# routed (run route-8); at 0.5 ns it resized 25 cells of the path to
# u_mixer.sum[8] and read +0.063 ns routed and extracted (run route-9).
ECO_SETUP_MARGIN ?= 0.15
ECO_SETUP_MARGIN_B ?= 0.5
ECO_HOLD_MARGIN ?= 0.05
# Revision A takes out a balancing cell above each port register that
# arrives more than this after its clock's mean (sign-off allows 0.5 ns).
# In run route-11 six replay request registers read up to 0.523 ns late.
ECO_LATE_PORT_NS ?= 0.4
# Set to 1, revision A's stage replaces the tree builder's balancing chains
# by delay cells, which draw less in idle (run idle-1).
ECO_CHAIN_CELLS ?=

# variant, source results, clk period, setup margin, late port limit (ns),
# balancing chains as delay cells
define timing_eco
	mkdir -p $(VARIANTS)/$(1) $(FLOW_WORK)/objects/ihp-sg13g2/jessore_pdet/$(1)
	cp $(2)/6_final.odb $(VARIANTS)/$(1)/5_route_a.odb
	cp $(2)/6_final.sdc $(VARIANTS)/$(1)/5_route_a.sdc
	EXTRACT_DB=$(2)/6_final.odb EXTRACT_SPEF=$(FLOW_WORK)/objects/ihp-sg13g2/jessore_pdet/$(1)/5_route_a.spef \
	  EXTRACT_CORNERS="slow:1.12 fast:0.88" RCX_RULES=$(RCX_RULES) $(OPENROAD_RUN) flow/extract.tcl
	$(ORFS) FLOW_VARIANT=$(1) CORE_PERIOD=$(3) run RUN_SCRIPT=$(CURDIR)/eco/timing_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_SPEF_STEM=$(FLOW_WORK)/objects/ihp-sg13g2/jessore_pdet/$(1)/5_route_a \
	  ECO_SETUP_MARGIN=$(4) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LATE_PORT_NS=$(5) ECO_CHAIN_CELLS=$(6)
	test -f $(VARIANTS)/$(1)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(1) CORE_PERIOD=$(3) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@cat $(FLOW_WORK)/reports/ihp-sg13g2/jessore_pdet/$(1)/eco_changes.txt
endef

.PHONY: reva revb revb-signoff own-checks-b base-drc

reva: gds
	@$(MAKE) --no-print-directory $(REVA)/6_final.odb

$(REVA)/6_final.odb: $(RESULTS)/6_final.odb eco/timing_eco.tcl flow/margin.tcl flow/extract.tcl flow/procs.tcl
	$(call timing_eco,reva,$(RESULTS),8.68,$(ECO_SETUP_MARGIN),$(ECO_LATE_PORT_NS),$(ECO_CHAIN_CELLS))

revb: reva
	@$(MAKE) --no-print-directory $(REVB)/6_final.odb

$(REVB)/6_final.odb: $(REVA)/6_final.odb eco/timing_eco.tcl flow/margin.tcl flow/extract.tcl flow/procs.tcl
	$(call timing_eco,revb,$(REVA),8.333,$(ECO_SETUP_MARGIN_B))

revb-signoff: revb
	$(SIGNOFF) run signoff/jessore_pdet_b.toml --out $(SIGNOFF_OUT_B) -j 8 $(SIGNOFF_ARGS)

# feed points of the [power] lists in both sign-off configurations
feed-points:
	FEED_DB=$(REVA)/6_final.odb FEED_OUT=$(BUILD)/feed_points.toml $(OPENROAD_RUN) scripts/feed_points.tcl
	@echo "lists in $(BUILD)/feed_points.toml"

# cells, cell area and flip-flops of every unit: the flow's own synthesis
# with the same mapping and the hierarchy kept, for the count only (variant
# units), and the operators and registers of each unit from Yosys's coarse
# netlist of the same RTL
UNITS := $(FLOW_WORK)/results/ihp-sg13g2/jessore_pdet/units
SG13_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_LIBS := $(SG13_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach m,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(SG13_LIB)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
unit-size:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 scripts/unit_size/unit_size.py $(UNITS)/1_2_yosys.v $(UNIT_LIBS) --csv $(BUILD)/unit_size.csv
	yosys -q -p "read_rtlil $(UNITS)/1_1_yosys_canonicalize.rtlil; hierarchy -top jessore_pdet; proc; opt; wreduce; alumacc; opt -full; memory -nomap; opt_clean; write_json $(BUILD)/rtl_coarse.json"
	python3 scripts/unit_size/rtl_ops.py $(BUILD)/rtl_coarse.json --csv $(BUILD)/rtl_ops.csv
	@column -t -s, $(BUILD)/unit_size.csv
	@column -t -s, $(BUILD)/rtl_ops.csv
