# Mulhouse-CFE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# Release 1.5 builds from a copy of the sources with the patches of eco/beat_number and release/1_5
SRC := build/src
RTL_DIR ?= $(SRC)/rtl
export RTL_DIR
BUILD := build/cfe
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/cfe/base
OPENROAD := openroad -no_init -no_splash -threads 4 -exit
ROUTE_OPENROAD := openroad -no_init -no_splash -threads 12 -exit
PYTHON_EXE ?= python3

SOURCE_INPUTS := release/1_5/source.sh $(sort $(wildcard release/1_5/*.patch)) eco/beat_number/source.sh \
  $(sort $(wildcard eco/beat_number/*.patch)) $(sort $(wildcard rtl/*.sv)) tb/cfe_tb.sv $(sort $(wildcard model/*.py)) \
  $(sort $(shell find tests/cases -type f))
ifeq ($(RTL_DIR),$(SRC)/rtl)
RTL_FILES := $(SRC)/rtl.md5
else
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
endif
FLOW_COMMON := flow/settings.tcl flow/bands.tcl flow/spares.tcl constraints/cfe_func.sdc constraints/cfe_scan_ports.sdc

.PHONY: source rc-fit synth floorplan scan pdn place place-global cts route route-global eco finish handoff check-views check-spares clock-report reset-report image image-route image-bands power-classes gate-duty flow-ci test bench bench-internal model xcheck scan-shift signoff formal \
  antenna-strict antenna-fault

source: $(SRC)/source.md5
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place-global: $(BUILD)/5_1_global_place.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route-global: $(BUILD)/7_1_global_route.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_2_eco.odb
finish: $(BUILD)/8_final.gds

# Content stamps
# A stage starts when a prerequisite is newer, but runs its tools only when the md5 of its
# prerequisites differs from that of its last successful run. Otherwise it only touches its output,
# so that a changed date alone costs no rerun.
define stage
	@mkdir -p $(@D)/stamps $(@D)/logs
	@md5sum $^ > $(@D)/stamps/$(notdir $@).md5.new
	@if [ -e $@ ] && cmp -s $(@D)/stamps/$(notdir $@).md5.new $(@D)/stamps/$(notdir $@).md5; then \
	  echo "$@: inputs unchanged"; touch $@; rm $(@D)/stamps/$(notdir $@).md5.new; \
	else \
	  $(1); \
	  mv $(@D)/stamps/$(notdir $@).md5.new $(@D)/stamps/$(notdir $@).md5; \
	fi
endef

# Patched sources, written again whenever a patch or a source changes; the stamp holds the copy's md5s
$(SRC)/source.md5: $(SOURCE_INPUTS)
	@mkdir -p build/logs
	release/1_5/source.sh $(SRC) 2>&1 | tee build/logs/source.log
	cd $(SRC) && find rtl tb model tests -type f | sort | xargs md5sum > source.md5

# The RTL's own md5s, so that a change of the bench or vectors alone does not synthesize again
$(SRC)/rtl.md5: $(SRC)/source.md5
	grep ' rtl/' $< > $@

# Synthesis, by OpenROAD-flow-scripts
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk flow/synth_keep.tcl flow/kept_check.tcl flow/units.tcl constraints/cfe_func.sdc
$(BUILD)/1_synth.v: $(SYNTH_INPUTS)
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(call stage,$(SYNTHESIZE))

define SYNTHESIZE
rm -f $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(ORFS_RESULTS)/1_2_yosys.v && \
$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=4 $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log && \
CANONICAL=$(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil NETLIST=$(ORFS_RESULTS)/1_2_yosys.v \
  yosys -q -c flow/kept_check.tcl 2>&1 | tee -a $(LOGS)/1_synth.log && \
tclsh flow/units.tcl $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil cfe $(BUILD)/1_units.txt && \
cp $(ORFS_RESULTS)/1_2_yosys.v $@
endef

# Our own stages
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl signoff/cfe.limits.toml $(FLOW_COMMON)
	$(call stage,$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log)

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(call stage,$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log)

$(BUILD)/4_pdn.odb: $(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call stage,$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log)

$(BUILD)/5_1_global_place.odb: $(BUILD)/4_pdn.odb flow/place.tcl $(FLOW_COMMON)
	$(call stage,PLACE_STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_1_global_place.log)

$(BUILD)/5_place.odb: $(BUILD)/5_1_global_place.odb flow/place.tcl flow/diodes.tcl $(FLOW_COMMON)
	$(call stage,PLACE_STEP=detail $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log)

$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb flow/cts.tcl flow/diodes.tcl scripts/clock_report.tcl $(FLOW_COMMON)
	$(call stage,$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log)

$(BUILD)/7_1_global_route.odb: $(BUILD)/6_cts.odb flow/route.tcl flow/diodes.tcl scripts/clock_report.tcl $(FLOW_COMMON)
	$(call stage,ROUTE_STEP=global $(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_1_global_route.log)

$(BUILD)/7_route.odb: $(BUILD)/7_1_global_route.odb flow/route.tcl flow/diodes.tcl scripts/clock_report.tcl $(FLOW_COMMON)
	$(call stage,ROUTE_STEP=detail $(ROUTE_OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/7_route.log)

$(BUILD)/7_2_eco.odb: $(BUILD)/7_route.odb flow/eco.tcl flow/diodes.tcl scripts/clock_report.tcl $(FLOW_COMMON)
	$(call stage,ECO_STEP=extract $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_2_extract.log && \
	  $(ROUTE_OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/7_2_eco.log)

# The ECO stage trims the last violations on the routed database. Up to r13 it repaired with the global
# route's margins and its detailed route stalled at about 2,200 violations; as a trim on the routed
# database of the trial of a9060b6 (run r18) it changed 106 to 265 cells and its detailed route ended
# clean in four passes. ECO=0 finishes the routed database as it stands.
ECO ?= 1
FINISH_FROM := $(if $(filter 0,$(ECO)),7_route,7_2_eco)
$(BUILD)/8_final.odb: $(BUILD)/$(FINISH_FROM).odb flow/finish.tcl scripts/clock_report.tcl $(FLOW_COMMON)
	$(call stage,FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/8_final.log)

# GDS by KLayout, from the final DEF with the kit's cell and SRAM layouts. The layer file's LEF
# paths count from the DEF's folder, or the stream loses its vias with only a warning. The kit's SRAM
# layouts hold a few empty bit-cell kit cells, which are let through by name.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
STREAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)

SRAM_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/8_final.gds: $(BUILD)/8_final.odb
	$(call stage,$(STREAM))

define STREAM
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
  --output $(@D)/8_final.lyt --lef-files $(STREAM_LEFS) --reference-dir $(@D) \
  --map-files $(PLATFORM_DIR)/sg13g2.map; \
GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=cfe -rd in_def=$(@D)/8_final.def \
  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/8_final.lyt \
  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/8_gds.log; \
test -z "$$(grep -m1 ERROR $(@D)/logs/8_gds.log)"
endef

# Hand-off views: GDS, LEF, netlists, SPEF, the SDC of each mode and the Liberty of each corner, each
# in an OpenROAD session of its own. VIEWS_DB takes another database; one that is not routed needs
# VIEWS_PARASITICS=placement and gets neither SPEF nor GDS.
HANDOFF ?= $(BUILD)/handoff
VIEWS_DB ?= $(BUILD)/8_final.odb
VIEWS_PARASITICS ?= spef
VIEWS_GDS := $(if $(filter %/8_final.odb,$(VIEWS_DB)),$(VIEWS_DB:.odb=.gds))
VIEWS_LOGS := $(dir $(VIEWS_DB))logs
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) HANDOFF=$(HANDOFF) VIEWS_PARASITICS=$(VIEWS_PARASITICS)
handoff: $(VIEWS_DB) $(VIEWS_GDS) flow/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(HANDOFF)/cfe.gds,@echo "no GDS for $(VIEWS_DB)")
	$(VIEWS_ENV) VIEW=lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/handoff_lef.log
	$(VIEWS_ENV) VIEW=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/handoff_netlist.log
	$(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS_ENV) VIEW=spef $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/handoff_spef.log)
	$(VIEWS_ENV) VIEW=sdc VIEW_MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/handoff_func.log
	$(VIEWS_ENV) VIEW=sdc VIEW_MODE=scan $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/handoff_scan.log
	$(VIEWS_ENV) VIEW=liberty VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/handoff_slow.log
	$(VIEWS_ENV) VIEW=liberty VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/handoff_fast.log

# Read-back check of the hand-off views. VIEWS_FAULT=pin checks a copy of the views whose abstract
# has smp_data[0] and smp_data[1] exchanged, VIEWS_FAULT=corner one with the two Liberty files
# swapped; either passes only when the check fails on that fault. VIEWS_UNLOADED names the cells that an
# ECO has left without a load, which the check then accepts, each of them only so.
VIEWS_CHECK ?= $(BUILD)/check_views
CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
FAULT_LINE_pin := FAIL north pins west to east differ
FAULT_LINE_corner := FAIL slow corner: the Liberty's setup, hold and clock-to-output agree
check-views:
	@mkdir -p $(LOGS)
ifeq ($(VIEWS_FAULT),)
	$(VIEWS_ENV) VIEWS_CHECK=$(VIEWS_CHECK) VIEWS_UNLOADED="$(VIEWS_UNLOADED)" $(CHECK_OPENROAD) scripts/check_views.tcl 2>&1 \
	  | tee $(VIEWS_LOGS)/check_views.log
else
	@test -n "$(FAULT_LINE_$(VIEWS_FAULT))" || { echo "VIEWS_FAULT must be pin or corner"; exit 1; }
	rm -rf $(HANDOFF)_$(VIEWS_FAULT) && cp -r $(HANDOFF) $(HANDOFF)_$(VIEWS_FAULT)
	$(if $(filter pin,$(VIEWS_FAULT)),sed -i -e 's/smp_data\[0\]/smp_data_swap/g' -e 's/smp_data\[1\]/smp_data[0]/g' \
	  -e 's/smp_data_swap/smp_data[1]/g' $(HANDOFF)_pin/cfe.lef)
	$(if $(filter corner,$(VIEWS_FAULT)),mv $(HANDOFF)_corner/cfe_slow.lib $(HANDOFF)_corner/swap.lib && \
	  mv $(HANDOFF)_corner/cfe_fast.lib $(HANDOFF)_corner/cfe_slow.lib && mv $(HANDOFF)_corner/swap.lib $(HANDOFF)_corner/cfe_fast.lib)
	! VIEWS_DB=$(VIEWS_DB) HANDOFF=$(HANDOFF)_$(VIEWS_FAULT) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  VIEWS_CHECK=$(VIEWS_CHECK)_$(VIEWS_FAULT) $(CHECK_OPENROAD) scripts/check_views.tcl 2>&1 | tee $(LOGS)/check_views_$(VIEWS_FAULT).log
	grep -F "$(FAULT_LINE_$(VIEWS_FAULT))" $(LOGS)/check_views_$(VIEWS_FAULT).log
	@echo "the check fails on the $(VIEWS_FAULT) fault, as it must"
endif

# Spare modules of the final database and the netlist views. SPARE_FAULT=module checks a copy with
# module lanes 10 deleted, SPARE_FAULT=untie one with a spare input disconnected; either passes only
# when the check fails on that fault.
SPARE_DB ?= $(BUILD)/8_final.odb
FAULT_LINE_module := FAIL lanes: 27 spare modules, 28 expected
FAULT_LINE_untie := FAIL every spare input is tied off in its own module (1 not
check-spares: $(SPARE_DB)
	@mkdir -p $(LOGS)
ifeq ($(SPARE_FAULT),)
	SPARE_DB=$(SPARE_DB) SPARE_NETLISTS="$(HANDOFF)/cfe.v $(HANDOFF)/cfe_pg.v" SPARE_USED="$(SPARE_USED)" \
	  $(CHECK_OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(dir $(SPARE_DB))logs/check_spares.log
else
	@test -n "$(FAULT_LINE_$(SPARE_FAULT))" || { echo "SPARE_FAULT must be module or untie"; exit 1; }
	! SPARE_DB=$(SPARE_DB) SPARE_FAULT=$(SPARE_FAULT) $(CHECK_OPENROAD) scripts/check_spares.tcl 2>&1 \
	  | tee $(LOGS)/check_spares_$(SPARE_FAULT).log
	grep -F "$(FAULT_LINE_$(SPARE_FAULT))" $(LOGS)/check_spares_$(SPARE_FAULT).log
	@echo "the check fails on the $(SPARE_FAULT) fault, as it must"
endif

# Clock arrivals and utilization, one corner a session, on the hand-off SPEF, which make handoff
# writes first
CLOCK_DB ?= $(BUILD)/8_final.odb
clock-report: $(CLOCK_DB)
	@test -r $(HANDOFF)/cfe.spef || { echo "clock-report: no $(HANDOFF)/cfe.spef; run make handoff first"; exit 1; }
	CLOCK_REPORT_DB=$(CLOCK_DB) CLOCK_REPORT_SPEF=$(HANDOFF)/cfe.spef CLOCK_CORNER=slow \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(dir $(CLOCK_DB))logs/clock_report_slow.log
	CLOCK_REPORT_DB=$(CLOCK_DB) CLOCK_REPORT_SPEF=$(HANDOFF)/cfe.spef CLOCK_CORNER=fast \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(dir $(CLOCK_DB))logs/clock_report_fast.log

# Power by cell class, and each clock gate's enable duty, at the workload's activity that the last
# sign-off run wrote (its power check's activity file). POWER_DB and POWER_SPEF take another
# database, such as a trial's tree stage with POWER_SPEF empty for the placement estimate.
POWER_DB ?= $(BUILD)/8_final.odb
POWER_SPEF ?= build/signoff/cfe/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY ?= build/signoff/cfe/activity/activity.tcl
power-classes:
	@mkdir -p $(LOGS)
	CP_DB=$(POWER_DB) CP_SPEF=$(POWER_SPEF) CP_ACTIVITY=$(POWER_ACTIVITY) CP_OUT=$(BUILD)/power_classes.tsv \
	  $(OPENROAD) scripts/power_classes.tcl 2>&1 | tee $(LOGS)/power_classes.log
	grep -q '^power total' $(LOGS)/power_classes.log

gate-duty:
	@mkdir -p $(LOGS)
	GATE_DUTY_DB=$(POWER_DB) GATE_DUTY_ACTIVITY=$(POWER_ACTIVITY) $(OPENROAD) scripts/gate_duty.tcl 2>&1 \
	  | tee $(LOGS)/gate_duty.log
	grep -q '^clock gates: ' $(LOGS)/gate_duty.log

# Recovery and removal in both modes on every stage's database that exists, with the stage's SPEF
# where there is one
RESET_STAGES := 5_place: 6_cts: 7_1_global_route: 7_route:7_route.spef 7_2_eco:7_2_eco.spef \
  8_final:handoff/cfe.spef
reset-report:
	@mkdir -p $(LOGS)
	@for entry in $(RESET_STAGES); do \
	  stage=$${entry%%:*}; spef=$${entry#*:}; \
	  test -e $(BUILD)/$$stage.odb || continue; \
	  spef_path=; \
	  if [ -n "$$spef" ]; then \
	    test -e $(BUILD)/$$spef || { echo "reset-report: $$stage.odb without $(BUILD)/$$spef"; exit 1; }; \
	    spef_path=$(BUILD)/$$spef; \
	  fi; \
	  for mode in func scan; do \
	    RESET_DB=$(BUILD)/$$stage.odb RESET_MODE=$$mode RESET_SPEF=$$spef_path \
	      $(OPENROAD) scripts/reset_report.tcl > $(LOGS)/reset_$${stage}_$$mode.log 2>&1 \
	      || { tail -5 $(LOGS)/reset_$${stage}_$$mode.log; exit 1; }; \
	    grep '^== ' $(LOGS)/reset_$${stage}_$$mode.log; \
	  done; \
	done

# Layer resistance and capacitance fitted to the flow's own extraction of the routed database, the
# source of the estimate's figures in flow/settings.tcl
RC_FIT_DB ?= $(BUILD)/7_route.odb
RC_FIT_SPEF ?= $(BUILD)/7_route.spef
rc-fit:
	@mkdir -p $(LOGS)
	openroad -python -no_init -no_splash scripts/rc_lengths.py $(RC_FIT_DB) $(BUILD)/rc_lengths.txt
	$(PYTHON_EXE) scripts/rc_fit.py $(RC_FIT_SPEF) $(BUILD)/rc_lengths.txt | tee $(LOGS)/rc_fit.log

# Pictures of the placed layout
image: $(BUILD)/5_place.odb
	@mkdir -p runs
	$(OPENROAD) flow/image.tcl
	$(PYTHON_EXE) flow/image.py $(BUILD)/5_place.def $(BUILD)/place.png 1600
	$(PYTHON_EXE) flow/image.py $(BUILD)/5_place.def runs/cfe_place.png 800

# Picture of the routed layout
image-route: $(BUILD)/8_final.gds
	$(PYTHON_EXE) flow/image.py $(BUILD)/8_final.def runs/cfe_route.png 800

# Floorplan picture of the final layout: cells coloured by band, macros named
image-bands: $(BUILD)/8_final.odb
	BAND_IMAGE_DB=$(BUILD)/8_final.odb BAND_IMAGE_OUT=$(BUILD)/bands.txt $(OPENROAD) flow/band_image.tcl \
	  > $(LOGS)/band_image.log 2>&1
	$(PYTHON_EXE) flow/band_image.py $(BUILD)/bands.txt runs/cfe_bands.png 800

# Antennas by the strict count of scripts/antenna_strict.sh, on the final GDS, with the cells named
# from the final DEF. It takes over half an hour.
ANTENNA_GDS ?= $(BUILD)/8_final.gds
antenna-strict: $(ANTENNA_GDS)
	@mkdir -p $(LOGS)
	ANTENNA_WORK=build/verif/antenna scripts/antenna_strict.sh $(ANTENNA_GDS) cfe $(ANTENNA_GDS:.gds=.def) 2>&1 \
	  | tee $(LOGS)/antenna_strict.log

# The strict count on the small GDS of scripts/antenna_fault_gds.py, which passes only when the count
# fails there with its two gates over and one standing
ANTENNA_FAULT_WORK := build/verif/antenna_fault
antenna-fault:
	@mkdir -p $(ANTENNA_FAULT_WORK) build/logs
	$(PYTHON_EXE) scripts/antenna_fault_gds.py $(ANTENNA_FAULT_WORK)/fault.gds
	! ANTENNA_WORK=$(ANTENNA_FAULT_WORK)/work scripts/antenna_strict.sh $(ANTENNA_FAULT_WORK)/fault.gds fault 2>&1 \
	  | tee build/logs/antenna_fault.log
	grep -F 'FAIL over 1.10 times the limit: gate at (1.00, 0.50): 298.0 on Metal2' build/logs/antenna_fault.log
	grep -F 'FAIL over 1.10 times the limit: gate at (21.00, 0.50): 298.0 on Metal2' build/logs/antenna_fault.log
	grep -F 'strict antenna count: 2 gates over 1.10 times the limit, 1 standing within it, 0 other markers' \
	  build/logs/antenna_fault.log
	@echo "the strict antenna count fails on the fault GDS, as it must"

# Continuous integration: the flow through global placement, its early sign-off and the floorplan check
flow-ci: $(BUILD)/5_1_global_place.odb
	signoff run signoff/cfe.toml --early $(BUILD)/5_1_global_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Reference model and the bench's vectors, which must equal what the generator writes now
model:
	python3 model/test_model.py
	python3 model/gen_cases.py
	@changed=$$(git status --porcelain -- tests/cases); \
	if [ -n "$$changed" ]; then echo "tests/cases differs from model/gen_cases.py:"; echo "$$changed"; exit 1; fi

# Bench on the patched sources, coverage and mutants, by the sign-off command
bench: $(SRC)/source.md5
	signoff run signoff/cfe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# Bench on the patched sources with the checks that reach inside the design, which the sign-off bench
# may not hold, and the runs of the two release 1.5 cases again at sixteen lanes. It takes its SRAM
# models from make bench.
bench-internal: $(SRC)/source.md5
	$(PYTHON_EXE) -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
	  release/1_5/design.json > $(SRC)/runs.txt
	TB_DIR=$(SRC)/tb BENCH_RUNS=$(SRC)/runs.txt scripts/bench_internal.sh
	grep -e expired_far_back -e bist_reset $(SRC)/runs.txt > $(SRC)/runs_16.txt
	TB_DIR=$(SRC)/tb BENCH_RUNS=$(SRC)/runs_16.txt BENCH_DEFINES=-DCFE_LANES=16 \
	  BENCH_INTERNAL_WORK=build/verif/bench_internal_16 scripts/bench_internal.sh

# Formal proofs with sby on the patched sources: cfe_result's estimate_at_head, the removed holding
# register of commit 52345c4, and the mutants that are equivalent at their units' outputs (104, 105,
# 108 and 110 in the frozen RTL's draw, 103, 104, 107 and 109 in release 1.5's); FORMAL_JOBS=6
formal: $(SRC)/source.md5
	FORMAL_RTL=$(SRC)/rtl scripts/formal.sh

# Own checks: four-state reset in Icarus, scan shift through every chain of a stitched database
xcheck: $(SRC)/source.md5
	scripts/xcheck.sh

SCAN_DB ?= $(BUILD)/5_1_global_place.odb
scan-shift: $(SCAN_DB)
	scripts/scan_shift.sh $(SCAN_DB)

# Everything CI runs
test: model bench bench-internal xcheck antenna-fault flow-ci scan-shift

# Sign-off: every result rebuilt to GDS from the patched sources, the sign-off command's every check,
# and our own checks on the routed design. The sign-off command runs alongside the views, reports and
# own checks, which read the same final database and GDS and write nothing that it reads; its DRC
# alone took 54 minutes in run r09. The strict antenna count runs alongside as well. The views come
# before the clock and reset reports, which read their SPEF, so that make -j gives the same order.
# Every step runs, and the target fails if any of them failed.
signoff: $(BUILD)/8_final.gds $(SRC)/source.md5
	@mkdir -p $(LOGS)
	@status=0; \
	echo "sign-off command started; its output goes to $(LOGS)/signoff.log"; \
	signoff run signoff/cfe.toml -j 8 --record > $(LOGS)/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) antenna-strict > $(LOGS)/antenna_strict_make.log 2>&1 & antenna_pid=$$!; \
	$(MAKE) handoff || status=1; \
	$(MAKE) clock-report reset-report image-route image-bands || status=1; \
	CFE_PLACED_DB=$(BUILD)/8_final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_floorplan_final.log || status=1; \
	SCAN_WORK=build/verif/scan_final scripts/scan_shift.sh $(BUILD)/8_final.odb 2>&1 \
	  | tee $(LOGS)/scan_shift_final.log || status=1; \
	XCHECK_WORK=build/verif/xcheck_final scripts/xcheck.sh 2>&1 | tee $(LOGS)/xcheck.log || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-spares || status=1; \
	wait $$antenna_pid || status=1; \
	tail -8 $(LOGS)/antenna_strict.log; \
	wait $$signoff_pid || status=1; \
	tail -40 $(LOGS)/signoff.log; \
	echo "sign-off report: build/signoff/cfe/report.json"; \
	echo "GDS and views: $(HANDOFF), read back in $(LOGS)/check_views.log"; \
	echo "clock and utilization: $(LOGS)/clock_report_slow.log, $(LOGS)/clock_report_fast.log"; \
	echo "own checks: $(LOGS)/check_floorplan_final.log, $(LOGS)/scan_shift_final.log, $(LOGS)/xcheck.log, $(LOGS)/check_spares.log, $(LOGS)/antenna_strict.log"; \
	exit $$status
