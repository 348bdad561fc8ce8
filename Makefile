LANES ?= 4
CLOCK_GATE_MIN ?= 3
CORE_SIDE ?=
PLACE_DENSITY ?= 0.60
SETUP_MARGIN ?= 0.10
CTS_SETUP_MARGIN ?= 0.05
HOLD_MARGIN ?= 0.03
FLOW_BUILD ?= build/flow
FILELIST ?= rtl/files.f
FLOW_SDC ?= flow/sdc/func.sdc
FLOW_THREADS ?= 8
PERIOD_PS := 7350

export FLOW_THREADS LANES CLOCK_GATE_MIN CORE_SIDE PLACE_DENSITY SETUP_MARGIN CTS_SETUP_MARGIN HOLD_MARGIN FLOW_BUILD FILELIST FLOW_SDC PERIOD_PS
export TMPDIR := /tmp

B := $(FLOW_BUILD)
RTL = $(shell grep -v -e '^\s*$$' -e '^\s*[#/]' $(FILELIST))
TOOLS := $(shell { yosys -V; openroad -version; } | tr -c 'A-Za-z0-9.+-' '_')
STAMP := python3 flow/stamp.py
SYNTH_COMMON := flow/setup.tcl $(FLOW_SDC) TOOLS=$(TOOLS)
COMMON := $(SYNTH_COMMON) FLOW_THREADS=$(FLOW_THREADS)

define run
	@mkdir -p $(B)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(B)/logs/$(1).log 2>&1 || { tail -40 $(B)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/times.txt
endef

.DEFAULT_GOAL := place
.PHONY: synth floorplan place tree cts groute route eco final gds views congestion image clean FORCE

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_place.odb
tree: $(B)/4_1_tree.odb
cts: $(B)/4_cts.odb
groute: $(B)/5_1_groute.odb
route: $(B)/5_route.odb
eco: $(B)/5_3_eco.odb
final: $(B)/6_final.odb
gds: $(B)/6_final.gds
image: $(B)/reports/place.png
congestion: $(B)/reports/congestion.rpt

$(B)/stamps/synth: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/units.py $(SYNTH_COMMON) $(FILELIST) $(RTL) \
	  LANES=$(LANES) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) PERIOD_PS=$(PERIOD_PS)

$(B)/1_synth.v: $(B)/stamps/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)
	python3 flow/units.py $(B)/reports/synth_stat.json > $(B)/reports/units.rpt
	@cat $(B)/reports/units.rpt

$(B)/stamps/floorplan: $(B)/1_synth.v FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan.tcl flow/root.tcl flow/pdn.tcl $(COMMON) \
	  $(B)/1_synth.v CORE_SIDE=$(CORE_SIDE)

$(B)/2_floorplan.odb: $(B)/stamps/floorplan
	$(call run,2_floorplan,openroad -exit -no_splash flow/floorplan.tcl)
	@cat $(B)/reports/floorplan.rpt

$(B)/stamps/place: $(B)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/place.tcl flow/scan_stitch.tcl $(COMMON) $(B)/2_floorplan.odb PLACE_DENSITY=$(PLACE_DENSITY) \
	  SETUP_MARGIN=$(SETUP_MARGIN)

$(B)/3_place.odb: $(B)/stamps/place
	$(call run,3_place,openroad -exit -no_splash flow/place.tcl)
	@grep -E "^(tns|wns|worst slack|Design area)" $(B)/reports/place.rpt

$(B)/stamps/tree: $(B)/3_place.odb FORCE
	@$(STAMP) $@ flow/clock.tcl flow/clock_latency.tcl $(COMMON) $(B)/3_place.odb

$(B)/4_1_tree.odb: $(B)/stamps/tree
	$(call run,4_1_tree,openroad -exit -no_splash flow/clock.tcl)
	@cat $(B)/reports/clock.rpt

$(B)/stamps/cts: $(B)/4_1_tree.odb FORCE
	@$(STAMP) $@ flow/cts_repair.tcl flow/cts_shift.tcl flow/sdc/shift.sdc $(COMMON) $(B)/4_1_tree.odb \
	  CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)

# func repairs first, then hold in shift, where every scan data input is timed
$(B)/4_cts.odb: $(B)/stamps/cts
	$(call run,4_2_func,openroad -exit -no_splash flow/cts_repair.tcl)
	$(call run,4_3_shift,env FLOW_SDC=flow/sdc/shift.sdc openroad -exit -no_splash flow/cts_shift.tcl)
	@grep -E "^(tns|wns|worst slack)" $(B)/reports/cts_func.rpt $(B)/reports/cts_shift.rpt

$(B)/stamps/groute: $(B)/4_cts.odb FORCE
	@$(STAMP) $@ flow/groute.tcl $(COMMON) $(B)/4_cts.odb

$(B)/5_1_groute.odb: $(B)/stamps/groute
	$(call run,5_1_groute,openroad -exit -no_splash flow/groute.tcl)
	@grep -E "^(tns|wns|worst slack)" $(B)/reports/groute.rpt

$(B)/stamps/route: $(B)/5_1_groute.odb FORCE
	@$(STAMP) $@ flow/droute.tcl $(COMMON) $(B)/5_1_groute.odb

$(B)/5_route.odb: $(B)/stamps/route
	$(call run,5_2_route,openroad -exit -no_splash flow/droute.tcl)

# run-time antenna views: copies of the SRAM views and a table of cell inputs whose gate areas carry
# their own metal, for the antenna repair of the ECO stage and, the SRAM copies, for sign-off
SRAM_MASTERS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),$(B)/views/$(master).lef) $(B)/views/cells.tsv
views: $(B)/views/report.txt

$(B)/stamps/views: FORCE
	@$(STAMP) $@ scripts/antenna_views.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)

$(B)/views/report.txt $(SRAM_VIEWS) &: $(B)/stamps/views
	python3 scripts/antenna_views.py --out $(B)/views --report $(B)/views/report.txt $(SRAM_MASTERS)

$(B)/stamps/eco: $(B)/5_route.odb $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ flow/eco.tcl flow/eco_common.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/eco_fix.tcl \
	  flow/antenna_views.tcl scripts/extract.tcl \
	  $(COMMON) $(B)/5_route.odb $(SRAM_VIEWS)

# repairs on extracted parasitics, then the whole design rerouted from its guides
$(B)/5_3_eco.odb: $(B)/stamps/eco
	$(call run,5_3_eco,openroad -exit -no_splash flow/eco.tcl)
	@cat $(B)/reports/eco.rpt
	$(call run,5_4_eco_route,openroad -exit -no_splash flow/eco_route.tcl)
	@cat $(B)/reports/eco_antenna_rounds.rpt
	@cat $(B)/reports/eco_fix.rpt

$(B)/stamps/final: $(B)/5_3_eco.odb FORCE
	@$(STAMP) $@ flow/final.tcl $(COMMON) $(B)/5_3_eco.odb

$(B)/6_final.odb: $(B)/stamps/final
	$(call run,6_final,openroad -exit -no_splash flow/final.tcl)

KLAYOUT_VERSION := $(shell klayout -v | tr -c 'A-Za-z0-9.+-' '_')

$(B)/stamps/gds: $(B)/6_final.odb FORCE
	@$(STAMP) $@ flow/gds.py $(B)/6_final.def $(B)/6_final_lefs.txt KLAYOUT=$(KLAYOUT_VERSION)

# cells, seal ring and fill
$(B)/6_final.gds: $(B)/stamps/gds
	$(call run,6_gds,klayout -zz -r flow/gds.py)
	@cat $(B)/reports/gds_fill.rpt

$(B)/stamps/congestion: $(B)/3_place.odb FORCE
	@$(STAMP) $@ flow/congestion.tcl $(COMMON) $(B)/3_place.odb

$(B)/reports/congestion.rpt: $(B)/stamps/congestion
	$(call run,congestion,openroad -exit -no_splash flow/congestion.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(B)/logs/congestion.log

$(B)/stamps/image: $(B)/3_place.odb FORCE
	@$(STAMP) $@ flow/image.tcl flow/image.py $(COMMON) $(B)/3_place.odb

$(B)/reports/place.png: $(B)/stamps/image
	$(call run,image_def,env IMAGE_ODB=$(B)/3_place.odb openroad -exit -no_splash flow/image.tcl)
	$(call run,image,env IMAGE_PNG=$@ klayout -zz -r flow/image.py)

clean:
	rm -rf $(B)/stamps $(B)/logs $(B)/reports $(B)/1_synth.v $(B)/2_floorplan.odb $(B)/3_place.odb \
	  $(B)/4_1_tree.odb $(B)/4_2_func.odb $(B)/4_cts.odb $(B)/5_1_groute.odb $(B)/5_route.odb $(B)/5_3_eco_names.odb $(B)/eco_spef $(B)/5_3_eco_repair.odb $(B)/5_4_eco_rerouted.odb $(B)/eco_fix_spef $(B)/5_3_eco.odb $(B)/6_final.odb $(B)/6_final.def $(B)/6_final_lefs.txt \
	  $(B)/6_final.gds $(B)/sealring.gds $(B)/views $(B)/stamps/views $(B)/abc.constr $(B)/scan_map.v $(B)/image.def $(B)/image_lefs.txt

# continuous integration: function checks, the flow through placement, and the early sign-off on its database
.PHONY: ci ci-function ci-layout
ci: ci-function ci-layout

ci-function: views
	python3 -m tests.model
	sh tests/fourstate/run.sh
	@mkdir -p build
	# with rst_n left unknown the four-state check must fail
	if sh tests/fourstate/run.sh --bad > build/fourstate_bad.log 2>&1; then exit 1; fi
	grep -q "FOURSTATE FAIL" build/fourstate_bad.log
	# each repair test passes on the RTL and fails on the RTL before its repair
	sh tests/repairs/run.sh
	sh tests/repairs/rate_latency/mutants.sh
	# with the RTL as its own mutant the rate check must fail
	if sh tests/repairs/rate_latency/mutants.sh --bad > build/rate_mutants_bad.log 2>&1; then exit 1; fi
	grep -q "RATE MUTANT SURVIVES" build/rate_mutants_bad.log
	sh tests/repairs/frame_reset/mutants.sh
	# with the RTL as its own mutant the frame check must fail
	if sh tests/repairs/frame_reset/mutants.sh --bad > build/frame_mutants_bad.log 2>&1; then exit 1; fi
	grep -q "FRAME MUTANT SURVIVES" build/frame_mutants_bad.log
	sh tests/repairs/rate_series/mutants.sh
	# with the RTL as its own mutant the series check must fail
	if sh tests/repairs/rate_series/mutants.sh --bad > build/series_mutants_bad.log 2>&1; then exit 1; fi
	grep -q "SERIES MUTANT SURVIVES" build/series_mutants_bad.log
	sh tests/early_epoch/faults.sh
	# with the RTL as its own fault the early-epoch check must fail
	if sh tests/early_epoch/faults.sh --bad > build/epoch_faults_bad.log 2>&1; then exit 1; fi
	grep -q "EPOCH FAULT SURVIVES" build/epoch_faults_bad.log
	signoff run signoff/barbizon.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

ci-layout: place views
	python3 scripts/cell_count.py $(B)/1_synth.v --pending signoff/pending > $(B)/reports/cell_count.rpt
	@cat $(B)/reports/cell_count.rpt
	python3 scripts/gated_flops.py $(B)/1_synth.v
	python3 scripts/check_floorplan.py $(B)/3_place.odb
	python3 scripts/scan_shift.py --odb $(B)/3_place.odb --report $(B)/reports/scan_chains.rpt --build build/scan
	sh tests/check_scripts.sh $(B)/3_place.odb
	signoff run signoff/barbizon.toml --early $(B)/3_place.odb -j 8 --out build/signoff/ci-early

# every result from a clean checkout to GDS, the sign-off command, then the project's own
# scripts on the final database; each runs whatever the others give, and any failure fails
.PHONY: signoff
signoff: $(B)/6_final.gds
	@status=0; \
	signoff run signoff/barbizon.toml -D build=$(B) -j 8 --out build/signoff/full || status=1; \
	sh tests/fourstate/run.sh || status=1; \
	python3 scripts/scan_shift.py --odb $(B)/6_final.odb --report $(B)/reports/scan_chains.rpt \
	  --build build/scan_final || status=1; \
	CLOCK_OUT=build/clock_report/final sh scripts/clock_tree.sh $(B)/6_final.odb --extract || status=1; \
	python3 scripts/power_windows.py --odb $(B)/6_final.odb --spef build/clock_report/final/spef/typ.spef \
	  --build build/power/final --pending signoff/pending || status=1; \
	python3 scripts/check_floorplan.py $(B)/6_final.odb || status=1; \
	python3 scripts/pad_loads.py --check || status=1; \
	python3 scripts/cell_count.py $(B)/1_synth.v --pending signoff/pending || status=1; \
	python3 scripts/gated_flops.py $(B)/1_synth.v || status=1; \
	exit $$status

# hand-off views from the final database, once make signoff has judged it
# the views follow a digest of the database and the GDS rather than the flow's stamps, so that
# make handoff never reruns a stage, on a database copied in from another build too
HANDOFF ?= build/handoff
HANDOFF_POWER ?= build/power/final
HANDOFF_IR ?= build/signoff/full/ir
HANDOFF_SPEF := $(HANDOFF)/spef/slow.spef $(HANDOFF)/spef/typ.spef $(HANDOFF)/spef/fast.spef
HANDOFF_LIBERTY := $(HANDOFF)/barbizon_chip_slow_1p08V_125C.lib $(HANDOFF)/barbizon_chip_typ_1p20V_25C.lib \
  $(HANDOFF)/barbizon_chip_fast_1p32V_m40C.lib
HANDOFF_SDC := $(HANDOFF)/barbizon_chip_func.sdc $(HANDOFF)/barbizon_chip_shift.sdc
HANDOFF_POWER_REPORTS := $(HANDOFF)/power_workload.rpt $(HANDOFF)/power_six.rpt $(HANDOFF)/power_idle.rpt
HANDOFF_IR_REPORTS := $(HANDOFF)/ir_VDD.rpt $(HANDOFF)/ir_VSS.rpt
HANDOFF_VIEWS := $(HANDOFF)/barbizon_chip.gds $(HANDOFF)/barbizon_chip.lef $(HANDOFF)/barbizon_chip.v \
  $(HANDOFF)/barbizon_chip.pg.v $(HANDOFF)/scan_chains.txt $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) \
  $(HANDOFF_SDC) $(HANDOFF_POWER_REPORTS) $(HANDOFF_IR_REPORTS)
HANDOFF_RUN := HANDOFF_DIR=$(HANDOFF) HANDOFF_SPEF=$(HANDOFF)/spef FLOW_SDC=flow/sdc/func.sdc \
  openroad -exit -no_splash flow/handoff.tcl

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@status=0; \
	for view in $^; do \
	  if [ -s $$view ]; then ls -l $$view | awk '{printf "%12d  %s\n", $$5, $$NF}'; \
	  else echo "handoff: $$view is missing or empty"; status=1; fi; \
	done; \
	exit $$status

$(B)/stamps/handoff: FORCE
	@$(STAMP) $@ flow/handoff.tcl $(COMMON) $(B)/6_final.odb $(B)/6_final.gds

$(HANDOFF)/barbizon_chip.gds: $(B)/stamps/handoff
	@mkdir -p $(HANDOFF)
	$(call run,handoff_gds,cp $(B)/6_final.gds $@)

$(HANDOFF)/barbizon_chip.lef: $(B)/stamps/handoff
	$(call run,handoff_abstract,env HANDOFF_VIEW=abstract $(HANDOFF_RUN))

$(HANDOFF)/barbizon_chip.v $(HANDOFF)/barbizon_chip.pg.v &: $(B)/stamps/handoff
	$(call run,handoff_netlist,env HANDOFF_VIEW=netlist $(HANDOFF_RUN))

$(HANDOFF)/scan_chains.txt: $(B)/stamps/handoff
	$(call run,handoff_scan,env HANDOFF_VIEW=scan $(HANDOFF_RUN))
	@grep '^chain' $(B)/logs/handoff_scan.log

$(HANDOFF_SPEF) &: $(B)/stamps/handoff scripts/extract.tcl
	$(call run,handoff_spef,env EXTRACT_DESIGN=$(B)/6_final.odb EXTRACT_OUT=$(HANDOFF)/spef openroad -exit -no_splash scripts/extract.tcl)

# one session a corner, since with several corners loaded the fast model takes the slow clock-to-output
$(HANDOFF_LIBERTY): $(HANDOFF)/barbizon_chip_%.lib: $(B)/stamps/handoff flow/sdc/func.sdc $(HANDOFF_SPEF)
	$(call run,handoff_$*,env HANDOFF_VIEW=timing HANDOFF_CORNER=$(firstword $(subst _, ,$*)) $(HANDOFF_RUN))

$(HANDOFF_SDC): $(HANDOFF)/barbizon_chip_%.sdc: flow/sdc/%.sdc
	@mkdir -p $(HANDOFF)
	{ cat $<; printf '\n# routed clock tree\nset_propagated_clock [all_clocks]\n'; } > $@

# reports of the sign-off run, which must have judged the database handed off
$(HANDOFF_POWER_REPORTS): $(HANDOFF)/power_%.rpt: $(HANDOFF_POWER)/%.power.log $(B)/stamps/handoff
	@test $< -nt $(B)/6_final.odb || { echo "handoff: $< is older than $(B)/6_final.odb"; exit 1; }
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_IR_REPORTS): $(HANDOFF)/ir_%.rpt: $(HANDOFF_IR)/%.log $(B)/stamps/handoff
	@test $< -nt $(B)/6_final.odb || { echo "handoff: $< is older than $(B)/6_final.odb"; exit 1; }
	@mkdir -p $(HANDOFF)
	cp $< $@
