TOP := dfe
THREADS ?= 4
SIGNOFF_JOBS ?= $(THREADS)
# for example --release, or --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
SCAN_CHAINS := $(shell sed -n 's/.*parameter int SCAN_CHAINS *= *\([0-9]*\).*/\1/p' rtl/dfe.sv)

BUILD := build
SYNTH := $(BUILD)/synth
PD := $(BUILD)/pd
EQ := $(BUILD)/equivalence
VIEWS := $(BUILD)/views
ROUTE_THREADS ?= 8
STAMPS := $(BUILD)/stamps

# The ECO lives in a folder of its own. Pointing PD, SYNTH, VIEWS, STAMPS and DESIGN at it (as
# ECO_VARS does) lets the release's rules for views, checks and pictures read the ECO's layout.
ECO_DIR := $(BUILD)/eco1
ECO_PD := $(ECO_DIR)/pd
ECO_VARS = DESIGN=eco/design.json SYNTH=$(ECO_DIR)/synth PD=$(ECO_PD) VIEWS=$(ECO_DIR)/views \
  STAMPS=$(ECO_DIR)/stamps EQ=$(ECO_DIR)/equivalence SELFTEST_BENCH=$(ECO_DIR)/src/tests/lockstep_selftest_tb.sv \
  VIEWS_CHECK=$(ECO_DIR)/views_check HANDOFF_CHECK=$(ECO_DIR)/handoff_sdc
VIEWS_CHECK := $(BUILD)/views_check

# ECO 2 changes revision B's routed database in the same way, in a folder of its own
ECO2 := dfe_900b_eco2
ECO2_DIR := $(BUILD)/$(ECO2)
ECO2_PD := $(ECO2_DIR)/pd

# The 900 MHz speed grade takes release 1.1's sources (ECO 1's patched copies) through the
# whole flow again, at its own constraints, in a folder of its own, with the release's rules.
GRADE := dfe_900
GRADE_DIR := $(BUILD)/$(GRADE)
GRADE_VARS = DESIGN=grade/design.json SDC_PREFIX=constraints/$(GRADE) SIGNOFF=signoff/$(GRADE).toml LEVEL_SETTINGS=flow/$(GRADE).tcl \
  SYNTH=$(GRADE_DIR)/synth PD=$(GRADE_DIR)/pd VIEWS=$(GRADE_DIR)/views STAMPS=$(GRADE_DIR)/stamps \
  EQ=$(GRADE_DIR)/equivalence VIEWS_CHECK=$(GRADE_DIR)/views_check HANDOFF_CHECK=$(GRADE_DIR)/handoff_sdc \
  SELFTEST_BENCH=$(ECO_DIR)/src/tests/lockstep_selftest_tb.sv BENCH_OUT=$(GRADE_DIR)/bench
HANDOFF_CHECK := $(BUILD)/handoff_sdc

# An ECO has only its final stage, so the checks and the equivalence proof read that one, and
# its routed netlist is proved against its own synthesized netlist.
CHECKED := $(PD)/4_place
EQ_GOLDEN :=
ifeq ($(PD),$(ECO_PD))
CHECKED := $(PD)/6_final
EQ_GOLDEN = $(NETLIST)
endif

DESIGN := design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
# each level has its own constraints by mode, under constraints/LEVEL_MODE.sdc
SDC_PREFIX := constraints/$(TOP)
FUNC_SDC := $(SDC_PREFIX)_func.sdc
SHIFT_SDC := $(SDC_PREFIX)_shift.sdc
PYTHON_EXE ?= python3
SDC_FILES := $(FUNC_SDC) $(SDC_PREFIX)_clocks.sdc $(SDC_PREFIX)_ports.sdc /opt/signoff/sdc.tcl
NETLIST := $(SYNTH)/$(TOP).v
SIGNOFF := signoff/$(TOP).toml
BENCH_OUT := $(BUILD)/bench

# kit: slow corner, three thresholds
# the SRAM's Liberty is in ns and pF, so it comes last: the first file sets the units
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram7_128x64.lib
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram7_128x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-flow equivalence early check picture bench model signoff ci ci-signoff clean FORCE
.PHONY: scan-shift reset-x capture-check lockstep-selftest lockstep-windows sram-timing own-checks own-cases route final gds views
.PHONY: supply-feed reset-path clock-arrival handoff-sdc-check views-check view-checks committed-views flow-against-signoff
.PHONY: fault-campaign fault-sample size-breakdown release-signoff eco-signoff ci-eco eco-fault-campaign eco-fault-sample drc-seed drc-windows

synth: $(NETLIST)

floorplan: $(PD)/3_pdn.odb

place: $(PD)/4_place.odb

ci-flow: $(PD)/gate.log

equivalence: $(EQ)/passed

early: $(PD)/4_place.odb
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF) --early $(PD)/4_place.def

# the floorplan and scan check, then its bad cases, each of which must make its own check fail
check: $(CHECKED).odb
	@DEF_IN=$(CHECKED).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(PD)/check.log 2>&1 || { cat $(PD)/check.log; exit 1; }
	@cat $(PD)/check.log
	@CASES=tests/cases DEF_IN=$(CHECKED).def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(PD)/check_cases.log 2>&1 || { cat $(PD)/check_cases.log; exit 1; }
	@cat $(PD)/check_cases.log

picture: $(CHECKED).odb
	QT_QPA_PLATFORM=offscreen DEF_IN=$(CHECKED).def IMAGE_OUT=$(BUILD)/$(TOP)_place.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PD)/picture.log 2>&1

model:
	model/run.sh

# cells of the synthesized netlist by kind, as the specification's size section gives them
size-breakdown: $(NETLIST)
	@$(PYTHON_EXE) scripts/cell_breakdown.py $(NETLIST)

# the project's own checks: scan shift through every chain, control outputs known
# after reset in four states, each write-buffer capture bank holding its own read for
# every consumer, no exception on a functional SRAM path
SHIFT_NETLIST ?= $(CHECKED).v
SRAM_DEF ?= $(CHECKED).def

scan-shift: $(CHECKED).odb
	@scripts/scan_shift.sh $(SHIFT_NETLIST)

reset-x:
	@DESIGN=$(DESIGN) scripts/reset_x.sh

capture-check:
	@DESIGN=$(DESIGN) scripts/capture_check.sh

SELFTEST_BENCH ?= tests/lockstep_selftest_tb.sv

lockstep-selftest:
	@DESIGN=$(DESIGN) SELFTEST_BENCH=$(SELFTEST_BENCH) scripts/lockstep_selftest.sh

# the lockstep's write windows in a bench of the unit alone, then the two window mutants
lockstep-windows: $(filter %/dfe_lockstep.sv,$(RTL))
	@DESIGN=$(DESIGN) scripts/lockstep_windows.sh
	@DESIGN=$(DESIGN) tests/cases/lockstep_windows/run_cases.sh

own-checks: scan-shift reset-x capture-check lockstep-selftest lockstep-windows sram-timing

# upsets and stuck faults in every flop of the scheduler copies and the comparator, and in the
# decoded entry vectors, each classified against a fault-free run of the same traffic
JOBS ?= 4

fault-campaign:
	@scripts/fault_campaign.py --jobs $(JOBS)

fault-sample:
	@scripts/fault_campaign.py --sample --jobs $(JOBS)

# the campaign on the ECO's patched RTL, with its monitor and safe list
ECO_CAMPAIGN = --design eco/design.json --tests $(ECO_DIR)/src/tests \
  --safe $(ECO_DIR)/src/tests/cases/fault_campaign/safe_faults.toml

eco-fault-campaign: $(ECO_DIR)/src/patched
	@scripts/fault_campaign.py $(ECO_CAMPAIGN) --jobs $(JOBS) --out $(BUILD)/eco_fault_campaign

eco-fault-sample: $(ECO_DIR)/src/patched
	@scripts/fault_campaign.py $(ECO_CAMPAIGN) --sample --jobs $(JOBS) --out $(BUILD)/eco_fault_sample

# each bad case must fail its check on the expected items alone
own-cases: $(CHECKED).odb
	@TIMER="$(TIMER)" SHIFT_NETLIST=$(SHIFT_NETLIST) SRAM_DEF=$(SRAM_DEF) JOBS=$(JOBS) tests/cases/run_cases.sh

# the hand-off views against the routed block, the SDC in a plain timing session, and their bad cases
view-checks: views
	@$(MAKE) --no-print-directory views-check handoff-sdc-check
	@tests/cases/run_cases.sh views

# release 1.0, then ECO 1 on its routed database, then the speed grade, its revision B and
# ECO 2 on the revision's routed database, each to GDS and its hand-off views, with the
# floorplan check and the project's other own checks on the routed layout, and its sign-off
signoff: release-signoff eco-signoff grade-signoff revb-signoff eco2-signoff

release-signoff: views
	$(MAKE) --no-print-directory check CHECKED=$(PD)/6_final
	$(MAKE) --no-print-directory own-checks SHIFT_NETLIST=$(PD)/6_final.v SRAM_DEF=$(PD)/6_final.def
	$(MAKE) --no-print-directory view-checks
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF) $(SIGNOFF_FLAGS)

# the views' bad cases ran with the release's views; the checks are the same scripts
eco-signoff: eco
	$(MAKE) --no-print-directory eco-equivalence
	$(MAKE) --no-print-directory views $(ECO_VARS)
	$(MAKE) --no-print-directory check $(ECO_VARS)
	$(MAKE) --no-print-directory own-checks $(ECO_VARS)
	$(MAKE) --no-print-directory views-check handoff-sdc-check $(ECO_VARS)
	signoff run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

ci-signoff:
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF) --only lock,design,bench,coverage,mutants

# the ECO's lock, design and bench checks, which need only its patched sources
ECO_SIGNOFF := signoff/$(TOP)_eco1.toml

ci-eco: $(ECO_DIR)/src/patched
	signoff run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_eco1_ci

# the deck on a further draw of the ECO layout's windows, after make signoff or make eco
SEED ?= 1
drc-seed:
	signoff run -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF) --only drc --seed $(SEED) --out $(BUILD)/drc_seed$(SEED)

# which of the die's windows the default draw and the seeds have covered
DRC_DIRS ?= $(BUILD)/signoff/$(TOP)_eco1/drc $(sort $(wildcard $(BUILD)/drc_seed*/drc))
drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DIRS) --def $(ECO_PD)/6_final.def

# the grade's lock, design and bench checks, which run its bench at its own period, then its
# flow through placement with the gate, the proof against the RTL, the early sign-off and the
# floorplan and scan check on the placed design
ci-grade: $(ECO_DIR)/src/patched
	signoff run -j $(SIGNOFF_JOBS) signoff/$(GRADE).toml --only lock,design,bench --out $(BUILD)/signoff/$(GRADE)_ci
	$(MAKE) --no-print-directory ci-flow equivalence early check $(GRADE_VARS)

# every step runs, so that one failure does not hide the next
# The grade's, the revision's and ECO 2's steps share no build folder with the others, so
# they run beside them once the patched sources that they read are in place.
ci:
	@$(MAKE) --no-print-directory $(ECO_DIR)/src/patched || true
	@$(MAKE) --no-print-directory $(REVB_SRC)/patched || true
	@$(MAKE) --no-print-directory $(ECO2_SRC)/patched || true
	@mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory ci-grade > $(BUILD)/ci_grade.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-revb > $(BUILD)/ci_revb.log 2>&1 & revision=$$!; \
	$(MAKE) --no-print-directory ci-eco2 > $(BUILD)/ci_eco2.log 2>&1 & eco2=$$!; \
	passed=0; failed=0; \
	for step in ci-signoff ci-eco ci-flow equivalence early check own-checks own-cases eco-fault-sample throughput-mixes; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "== ci-grade, beside the steps above"; \
	if wait $$grade; then passed=$$((passed + 1)); cat $(BUILD)/ci_grade.log; echo "== ci-grade passed"; \
	else failed=$$((failed + 1)); cat $(BUILD)/ci_grade.log; echo "== ci-grade FAILED"; fi; \
	echo "== ci-revb, beside the steps above"; \
	if wait $$revision; then passed=$$((passed + 1)); cat $(BUILD)/ci_revb.log; echo "== ci-revb passed"; \
	else failed=$$((failed + 1)); cat $(BUILD)/ci_revb.log; echo "== ci-revb FAILED"; fi; \
	echo "== ci-eco2, beside the steps above"; \
	if wait $$eco2; then passed=$$((passed + 1)); cat $(BUILD)/ci_eco2.log; echo "== ci-eco2 passed"; \
	else failed=$$((failed + 1)); cat $(BUILD)/ci_eco2.log; echo "== ci-eco2 FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH) $(PD) $(EQ) $(VIEWS) $(STAMPS) $(BUILD)/bench $(BUILD)/signoff

route: $(PD)/6_route.odb

final: $(PD)/6_final.odb

gds: $(PD)/6_final.gds

# the GDS merge of the routed block; the SRAM abstract has no layout, so its cell stays empty
$(PD)/6_final.gds: $(PD)/6_final.odb flow/gds.py
	@echo "gds: $(PD)/gds.log"
	@DEF_IN=$(PD)/6_final.def GDS_OUT=$@ TOP=$(TOP) $(PYTHON_EXE) flow/gds.py > $(PD)/gds.log 2>&1 \
	  || { tail -n 20 $(PD)/gds.log; exit 1; }

# hand-off views: layout, abstract, timing per corner, netlist, parasitics, constraints, pin orders
MODES := func mbist shift
HANDOFF_SDC := $(foreach mode,$(MODES),$(VIEWS)/$(TOP)_$(mode).sdc)

views: $(PD)/6_final.gds $(VIEWS)/$(TOP)_SS.lib $(VIEWS)/$(TOP)_FF.lib $(VIEWS)/$(TOP)_north_pins.txt $(HANDOFF_SDC)
	@cp $(PD)/6_final.v $(PD)/6_final.spef $(VIEWS)/
	@ls $(VIEWS)

# the committed pin orders and abstract, taken again from a new layout
committed-views: $(VIEWS)/$(TOP)_north_pins.txt $(VIEWS)/$(TOP)_SS.lib
	@mkdir -p views
	@cp $(VIEWS)/$(TOP)_north_pins.txt $(VIEWS)/$(TOP)_south_pins.txt $(VIEWS)/$(TOP).lef views/
	@git status --short views

# each hand-off SDC alone in the timer, on the final netlist at the slow corner
handoff-sdc-check:
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; for sdc in $(HANDOFF_SDC); do \
	  log=$(HANDOFF_CHECK)/$$(basename $$sdc .sdc).log; \
	  WORK_DIR=$(HANDOFF_CHECK) NETLIST=$(VIEWS)/6_final.v TOP=$(TOP) SDC=$$sdc \
	    timeout 600 sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $$log | tail -n 20; \
	  grep -qE '^(PASS|FAIL) handoff sdc: ' $$log || { echo "FAIL handoff sdc: $$sdc stopped, see $$log"; status=1; }; \
	done; exit $$status

$(VIEWS)/$(TOP)_north_pins.txt: $(PD)/6_final.odb scripts/pin_order.tcl
	@mkdir -p $(VIEWS)
	@DEF_IN=$(PD)/6_final.def OUT_DIR=$(VIEWS) TOP=$(TOP) openroad -no_init -no_splash -exit scripts/pin_order.tcl > $(VIEWS)/pin_order.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/pin_order.log; exit 1; }

# static drop of the routed layout under the feeds the SoC can give, at the final stage's corner and load
supply-feed: $(PD)/6_final.odb
	@mkdir -p $(BUILD)/supply_feed
	@DEF_IN=$(PD)/6_final.def SPEF_IN=$(PD)/6_final.spef SDC=$(FUNC_SDC) timeout 1200 $(TIMER) scripts/supply_feed.tcl \
	  > $(BUILD)/supply_feed/feed.log 2>&1 || { tail -n 20 $(BUILD)/supply_feed/feed.log; exit 1; }
	@grep -E '^(===|Percentage)' $(BUILD)/supply_feed/feed.log | paste - -

# the core reset's path from its port to the first synchronizer flop at SS, with the cells
# and wires that make it up
reset-path:
	@mkdir -p $(BUILD)/reset_path
	@NETLIST=$(PD)/6_final.v SPEF_IN=$(PD)/6_final.spef SDC=$(FUNC_SDC) timeout 600 \
	  sta -no_init -no_splash -exit scripts/reset_path.tcl > $(BUILD)/reset_path/$(notdir $(patsubst %/,%,$(dir $(PD)))).log 2>&1 \
	  || { tail -n 20 $(BUILD)/reset_path/$(notdir $(patsubst %/,%,$(dir $(PD)))).log; exit 1; }
	@sed -n '/^Startpoint/,/data arrival time/p;/^reset path:/p' $(BUILD)/reset_path/$(notdir $(patsubst %/,%,$(dir $(PD)))).log

# clock arrival at the registers of the routed netlist, one corner a session
clock-arrival: $(PD)/6_final.odb
	@mkdir -p $(BUILD)/clock_arrival
	@for corner in SS TT FF; do \
	  CORNER=$$corner NETLIST=$(PD)/6_final.v SPEF_IN=$(PD)/6_final.spef timeout 1200 \
	    sta -no_splash -exit scripts/clock_arrival.tcl > $(BUILD)/clock_arrival/$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/clock_arrival/$$corner.log; exit 1; }; \
	  grep ' sinks' $(BUILD)/clock_arrival/$$corner.log; \
	done

# each timing model against the flat routed block at its corner
views-check: $(VIEWS_CHECK)/flat_slow.txt $(VIEWS_CHECK)/flat_fast.txt
	@status=0; \
	$(PYTHON_EXE) scripts/check_views.py slow $(VIEWS)/$(TOP)_SS.lib $(VIEWS_CHECK)/flat_slow.txt $(VIEWS)/$(TOP)_func.sdc || status=1; \
	$(PYTHON_EXE) scripts/check_views.py fast $(VIEWS)/$(TOP)_FF.lib $(VIEWS_CHECK)/flat_fast.txt $(VIEWS)/$(TOP)_func.sdc || status=1; \
	exit $$status

route-picture: $(PD)/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF_IN=$(PD)/6_final.def IMAGE_OUT=$(BUILD)/$(TOP)_route.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PD)/route_picture.log 2>&1

# Each stage depends on a stamp that holds the hash of its inputs' content and is
# rewritten only when that hash changes, so dates alone never redo a stage. The hash is
# written to a file of the shell's own, because the grade's CI steps run beside the others.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(1); } | sha256sum > $@.next.$$$$; \
	if cmp -s $@.next.$$$$ $@; then rm -f $@.next.$$$$; else mv -f $@.next.$$$$ $@; fi
endef

# a level's own settings follow the release's, in every stage and check that reads them
LEVEL_SETTINGS :=
export LEVEL_SETTINGS
FLOW_SETTINGS := flow/settings.tcl $(LEVEL_SETTINGS)

$(STAMPS)/synth: $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(TOP))

$(STAMPS)/floorplan: $(NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(TOP))

$(STAMPS)/scan_swap: $(PD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp,$(PD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS))

$(STAMPS)/pdn: $(PD)/2_scan_swap.odb flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(call stamp,$(PD)/2_scan_swap.odb flow/pdn.tcl $(FLOW_SETTINGS))

$(STAMPS)/place: $(PD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(call stamp,$(PD)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS) $(SDC_FILES),$(SCAN_CHAINS))

$(STAMPS)/gate: $(PD)/4_place.odb tools/flow_gate.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(call stamp,$(PD)/4_place.odb tools/flow_gate.tcl $(FLOW_SETTINGS) $(SDC_FILES))

$(STAMPS)/cts: $(PD)/4_place.odb flow/cts.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(SHIFT_SDC) FORCE
	$(call stamp,$(PD)/4_place.odb flow/cts.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(SHIFT_SDC))

$(STAMPS)/route: $(PD)/5_cts.odb flow/route.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(SHIFT_SDC) FORCE
	$(call stamp,$(PD)/5_cts.odb flow/route.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(SHIFT_SDC))

$(STAMPS)/final: $(PD)/6_route.odb flow/final.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(SHIFT_SDC) FORCE
	$(call stamp,$(PD)/6_route.odb flow/final.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(SHIFT_SDC))

# functional ECO on release 1.0
# The patch applies to copies of the released files that it touches, the copies are
# synthesized alone, and flow/eco1.tcl changes the release's routed database. No stage of
# the release runs on the ECO.
ECO_PATCH := eco/dfe_eco1.patch
ECO_REGISTERS := eco/dfe_eco1.registers
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SRC := $(ECO_DIR)/src
ECO_TOUCHED = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCH) 2>/dev/null)
ECO_COPIES := $(filter $(ECO_SRC)/%,$(shell python3 -c 'import json; design = json.load(open("eco/design.json")); print(" ".join(design["files"] + design["bench"]["files"]))'))
RELEASE_SYNTH := $(BUILD)/synth
RELEASE_PD := $(BUILD)/pd

.PHONY: eco-source eco-synth eco-cones eco eco-equivalence eco-faults eco-removed

eco-source: $(ECO_SRC)/patched

eco-synth:
	@$(MAKE) --no-print-directory synth $(ECO_VARS)

eco-cones:
	@$(MAKE) --no-print-directory $(ECO_DIR)/cones.tcl $(ECO_VARS)

eco: final
	@$(MAKE) --no-print-directory gds $(ECO_VARS)

eco-equivalence: eco
	@$(MAKE) --no-print-directory equivalence $(ECO_VARS)

# deliberate bugs in files that the patch touches, carried over to the patched copies
eco-faults: $(ECO_SRC)/patched
	@scripts/eco_faults.sh $(ECO_PATCH) $(ECO_SRC) eco/faults tests/faults/*.patch

# the frozen check's exceptions, taken again from a new ECO layout
eco-removed: eco
	@cp $(ECO_PD)/reports/eco_removed.toml eco/dfe_eco1.removed.toml
	@git status --short eco

$(ECO_STAMPS)/source: $(ECO_PATCH) $(ECO_TOUCHED) eco/design.json design.json scripts/check_eco_design.py FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_TOUCHED) eco/design.json design.json scripts/check_eco_design.py)

$(ECO_SRC)/patched: $(ECO_STAMPS)/source
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@for file in $(ECO_TOUCHED); do \
	  if [ -f $$file ]; then mkdir -p $(ECO_SRC)/$$(dirname $$file) && cp $$file $(ECO_SRC)/$$file; fi; \
	done
	@patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) \
	  || { echo "$(ECO_PATCH) does not apply to the released files"; exit 1; }
	@$(PYTHON_EXE) scripts/check_eco_design.py $(ECO_PATCH) design.json eco/design.json $(ECO_SRC)
	@touch $@

ifneq ($(ECO_COPIES),)
$(ECO_COPIES): $(ECO_SRC)/patched ;
endif

# registers whose fan-in cone differs between the released and the new netlist, and the
# cells that rebuild those cones in the routed database
$(ECO_STAMPS)/cones: $(ECO_DIR)/synth/$(TOP).v scripts/eco_cones.py $(ECO_REGISTERS) FORCE
	$(call stamp,$(ECO_DIR)/synth/$(TOP).v $(RELEASE_SYNTH)/$(TOP).v $(RELEASE_PD)/6_final.v scripts/eco_cones.py $(ECO_REGISTERS))

$(ECO_DIR)/cones.tcl: $(ECO_STAMPS)/cones
	@echo "cones: $(ECO_DIR)/cones.log"
	@$(PYTHON_EXE) scripts/eco_cones.py --released $(RELEASE_SYNTH)/$(TOP).v --new $(ECO_DIR)/synth/$(TOP).v \
	  --layout $(RELEASE_PD)/6_final.v --lefs "$(LEFS)" --libs "$(SLOW_LIBS)" --registers $(ECO_REGISTERS) \
	  --report $(ECO_DIR)/cones.txt --out $@ > $(ECO_DIR)/cones.log 2>&1 || { tail -n 20 $(ECO_DIR)/cones.log; exit 1; }
	@tail -n 4 $(ECO_DIR)/cones.log

$(ECO_STAMPS)/eco: $(ECO_DIR)/cones.tcl flow/eco1.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(SHIFT_SDC) FORCE
	$(call stamp,$(RELEASE_PD)/6_final.odb $(RELEASE_PD)/6_final.spef $(RELEASE_PD)/reports/scan_chains.rpt \
	  $(ECO_DIR)/cones.tcl flow/eco1.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(SHIFT_SDC))

# the flow's setup slack at the slow corner beside sign-off's for sign-off's twenty worst
# endpoints of a level, once the level is signed off (with the level's variables)
SIGNOFF_OUT = $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF)))

flow-against-signoff: $(PD)/6_final.odb
	@mkdir -p $(PD)/analysis
	@ODB_IN=$(PD)/6_final.odb SPEF_IN=$(PD)/6_final.spef SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	  TSV_OUT=$(PD)/analysis/flow_endpoints.tsv timeout 1200 $(TIMER) scripts/flow_endpoints.tcl \
	  > $(PD)/analysis/flow_endpoints.log 2>&1 || { tail -n 20 $(PD)/analysis/flow_endpoints.log; exit 1; }
	@$(PYTHON_EXE) scripts/flow_against_signoff.py $(PD)/analysis/flow_endpoints.tsv $(SIGNOFF_OUT)/timing/func/SS/sta.tsv

# the speed grade
.PHONY: ci-grade grade grade-synth grade-place grade-route grade-views grade-signoff grade-slack comparator-campaign comparator-campaign-case comparator-closed-loop comparator-closed-loop-case

grade-synth: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)

grade-place: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory place $(GRADE_VARS)

grade-route: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory route $(GRADE_VARS)

grade: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory gds $(GRADE_VARS)

# failing setup endpoints of one stage of the grade, by start and end unit, with the watched
# paths and the macro and collar paths (STAGE=4_place, 5_cts, 6_global or 6_final)
STAGE ?= 4_place
GRADE_STAGE_ENV = $(if $(filter 4_place,$(STAGE)),,PROPAGATED=1) $(if $(filter 6_global,$(STAGE)),GLOBAL_ROUTE=1) \
  $(if $(filter 6_final,$(STAGE)),SPEF_IN=$(GRADE_DIR)/pd/6_final.spef)

grade-slack:
	@mkdir -p $(GRADE_DIR)/analysis
	@ODB_IN=$(GRADE_DIR)/pd/$(STAGE).odb SDC=constraints/$(GRADE)_func.sdc THREADS=$(THREADS) $(GRADE_STAGE_ENV) \
	  timeout 1200 $(TIMER) scripts/slack_groups.tcl > $(GRADE_DIR)/analysis/$(STAGE).log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR)/analysis/$(STAGE).log; exit 1; }
	@sed -n '/^slack groups:/,$$p' $(GRADE_DIR)/analysis/$(STAGE).log

# stuck faults on every cell output of the lockstep comparator, in the grade's netlist with
# the kept modules standing, and the planted case that must make the campaign fail
comparator-campaign: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory grade-synth
	@scripts/comparator_campaign.py --netlist $(GRADE_DIR)/synth/$(TOP)_modules.v --design grade/design.json \
	  --out $(BUILD)/comparator_campaign/$(GRADE) --jobs $(JOBS)

comparator-campaign-case: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory grade-synth
	@tests/cases/comparator_campaign/run_case.sh $(GRADE_DIR)/synth/$(TOP)_modules.v grade/design.json \
	  $(BUILD)/comparator_campaign/$(GRADE)_case

# the campaign's unmodelled faults decided in closed loop (after comparator-campaign), with
# ten faults of each decided class run again as a check, and the decider's own case
comparator-closed-loop: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory grade-synth
	@scripts/comparator_closed_loop.py --netlist $(GRADE_DIR)/synth/$(TOP)_modules.v --design grade/design.json \
	  --campaign $(BUILD)/comparator_campaign/$(GRADE) --check 10 --jobs $(JOBS)

comparator-closed-loop-case: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory grade-synth
	@tests/cases/comparator_campaign/run_closed_loop_case.sh $(GRADE_DIR)/synth/$(TOP)_modules.v grade/design.json \
	  $(BUILD)/comparator_campaign/$(GRADE) $(BUILD)/comparator_campaign/$(GRADE)_closed_loop_case

grade-views: grade
	@$(MAKE) --no-print-directory views $(GRADE_VARS)

# the grade to GDS and its views, with the floorplan check, the project's other own checks
# and the proof against the RTL on its routed netlist, and its sign-off
GRADE_ROUTED = $(GRADE_VARS) CHECKED=$(GRADE_DIR)/pd/6_final

grade-signoff: grade-views
	$(MAKE) --no-print-directory check $(GRADE_ROUTED)
	$(MAKE) --no-print-directory equivalence $(GRADE_ROUTED)
	$(MAKE) --no-print-directory own-checks $(GRADE_ROUTED)
	$(MAKE) --no-print-directory views-check handoff-sdc-check $(GRADE_VARS)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(GRADE).toml $(SIGNOFF_FLAGS)

# revision B of the 900 MHz part
# Its patch changes the lockstep alone and carries its own bench change. It applies after
# ECO 1's to copies of the files that it touches, taken from ECO 1's patched copies where
# those exist, and the patched copies go through the whole flow in a folder of their own.
REVB := dfe_900b
REVB_DIR := $(BUILD)/$(REVB)
REVB_SRC := $(REVB_DIR)/src
REVB_PATCH := revb/$(REVB).patch
REVB_TOUCHED = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(REVB_PATCH) 2>/dev/null)
REVB_COPIES := $(filter $(REVB_SRC)/%,$(shell python3 -c 'import json; design = json.load(open("revb/design.json")); print(" ".join(design["files"] + design["bench"]["files"]))'))
REVB_VARS = DESIGN=revb/design.json SDC_PREFIX=constraints/$(GRADE) SIGNOFF=signoff/$(REVB).toml LEVEL_SETTINGS=flow/$(REVB).tcl \
  SYNTH=$(REVB_DIR)/synth PD=$(REVB_DIR)/pd VIEWS=$(REVB_DIR)/views STAMPS=$(REVB_DIR)/stamps \
  EQ=$(REVB_DIR)/equivalence VIEWS_CHECK=$(REVB_DIR)/views_check HANDOFF_CHECK=$(REVB_DIR)/handoff_sdc \
  SELFTEST_BENCH=$(ECO_DIR)/src/tests/lockstep_selftest_tb.sv BENCH_OUT=$(REVB_DIR)/bench

.PHONY: revb-source revb-synth revb-place revb-route revb revb-views revb-signoff ci-revb revb-comparator-campaign revb-comparator-campaign-case revb-comparator-closed-loop revb-comparator-closed-loop-case revb-comparator-window-case revb-slack

revb-source: $(REVB_SRC)/patched

$(REVB_DIR)/stamps/source: $(REVB_PATCH) $(REVB_TOUCHED) $(ECO_SRC)/patched revb/design.json grade/design.json scripts/check_eco_design.py FORCE
	$(call stamp,$(REVB_PATCH) $(REVB_TOUCHED) $(addprefix $(ECO_SRC)/,$(filter $(ECO_TOUCHED),$(REVB_TOUCHED))) \
	  revb/design.json grade/design.json scripts/check_eco_design.py)

$(REVB_SRC)/patched: $(REVB_DIR)/stamps/source
	@rm -rf $(REVB_SRC)
	@mkdir -p $(REVB_SRC)
	@for file in $(REVB_TOUCHED); do \
	  if [ -f $(ECO_SRC)/$$file ]; then source=$(ECO_SRC)/$$file; else source=$$file; fi; \
	  mkdir -p $(REVB_SRC)/$$(dirname $$file) && cp $$source $(REVB_SRC)/$$file; \
	done
	@patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d $(REVB_SRC) < $(REVB_PATCH) \
	  || { echo "$(REVB_PATCH) does not apply to release 1.1's files"; exit 1; }
	@$(PYTHON_EXE) scripts/check_eco_design.py $(REVB_PATCH) grade/design.json revb/design.json $(REVB_SRC) $(ECO_SRC)
	@touch $@

ifneq ($(REVB_COPIES),)
$(REVB_COPIES): $(REVB_SRC)/patched ;
endif

revb-synth: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory synth $(REVB_VARS)

revb-place: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory place $(REVB_VARS)

revb-route: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory route $(REVB_VARS)

revb: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory gds $(REVB_VARS)

revb-views: revb
	@$(MAKE) --no-print-directory views $(REVB_VARS)

REVB_ROUTED = $(REVB_VARS) CHECKED=$(REVB_DIR)/pd/6_final

# failing setup endpoints of one stage of the revision, with the comparator's paths watched
REVB_WATCHED = u_lockstep.test_flip_q* u_lockstep.group_q* u_sched_main.* u_lockstep.group_q* \
  u_sched_check.* u_lockstep.group_q* u_lockstep.test_check_q* u_lockstep.pat_fail_q* \
  u_lockstep.group_q* u_lockstep.fault_q*
REVB_STAGE_ENV = $(if $(filter 4_place,$(STAGE)),,PROPAGATED=1) $(if $(filter 6_global,$(STAGE)),GLOBAL_ROUTE=1) \
  $(if $(filter 6_final,$(STAGE)),SPEF_IN=$(REVB_DIR)/pd/6_final.spef)

revb-slack:
	@mkdir -p $(REVB_DIR)/analysis
	@ODB_IN=$(REVB_DIR)/pd/$(STAGE).odb SDC=constraints/$(GRADE)_func.sdc THREADS=$(THREADS) $(REVB_STAGE_ENV) \
	  WATCHED="$(REVB_WATCHED)" LEVEL_SETTINGS=flow/$(REVB).tcl timeout 1200 $(TIMER) scripts/slack_groups.tcl \
	  > $(REVB_DIR)/analysis/$(STAGE).log 2>&1 || { tail -n 20 $(REVB_DIR)/analysis/$(STAGE).log; exit 1; }
	@sed -n '/^slack groups:/,$$p' $(REVB_DIR)/analysis/$(STAGE).log

# the comparator's campaign on the revision's netlist, and its planted case
revb-comparator-campaign: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory revb-synth
	@scripts/comparator_campaign.py --netlist $(REVB_DIR)/synth/$(TOP)_modules.v --design revb/design.json \
	  --out $(BUILD)/comparator_campaign/$(REVB) --jobs $(JOBS)

revb-comparator-campaign-case: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory revb-synth
	@tests/cases/comparator_campaign/run_case.sh $(REVB_DIR)/synth/$(TOP)_modules.v revb/design.json \
	  $(BUILD)/comparator_campaign/$(REVB)_case

revb-comparator-closed-loop: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory revb-synth
	@scripts/comparator_closed_loop.py --netlist $(REVB_DIR)/synth/$(TOP)_modules.v --design revb/design.json \
	  --campaign $(BUILD)/comparator_campaign/$(REVB) --check 10 --jobs $(JOBS)

revb-comparator-closed-loop-case: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory revb-synth
	@tests/cases/comparator_campaign/run_closed_loop_case.sh $(REVB_DIR)/synth/$(TOP)_modules.v revb/design.json \
	  $(BUILD)/comparator_campaign/$(REVB) $(BUILD)/comparator_campaign/$(REVB)_closed_loop_case

# the window derivation must refuse a binate path and a closing value in a planted copy
revb-comparator-window-case: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory revb-synth
	@tests/cases/comparator_campaign/run_window_case.sh $(REVB_DIR)/synth/$(TOP)_modules.v revb/design.json \
	  $(BUILD)/comparator_campaign/$(REVB)_window_case

# the comparator's campaign on the revision's routed netlist: dfe_lockstep rebuilt from the
# routed cells and tied to its ports through the synthesized netlists, stuck at 0 and 1 on every
# output and input pin of the comparator's cells, collapsed by equivalence, then its unmodelled
# faults in closed loop with a buffer on every faulted pin, and the planted case, a buffer that
# only the routed netlist has doubled behind an OR2 (after revb-comparator-routed)
REVB_ROUTED_CAMPAIGN = $(BUILD)/comparator_campaign/$(REVB)_routed
REVB_NETLISTS = --routed $(REVB_DIR)/pd/6_final.v --synthesized $(REVB_DIR)/synth/$(TOP).v \
  --modules $(REVB_DIR)/synth/$(TOP)_modules.v --design revb/design.json

.PHONY: revb-comparator-routed revb-comparator-routed-case revb-comparator-routed-closed-loop

revb-comparator-routed: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory revb
	@scripts/comparator_routed.py $(REVB_NETLISTS) --out $(REVB_ROUTED_CAMPAIGN) --jobs $(JOBS)

revb-comparator-routed-closed-loop: $(REVB_SRC)/patched
	@scripts/comparator_closed_loop.py --netlist $(REVB_ROUTED_CAMPAIGN)/dfe_lockstep_faults.v --design revb/design.json \
	  --campaign $(REVB_ROUTED_CAMPAIGN) --check 10 --jobs $(JOBS)

revb-comparator-routed-case: $(REVB_SRC)/patched
	@$(MAKE) --no-print-directory revb
	@tests/cases/comparator_campaign/run_routed_case.sh $(REVB_DIR)/pd/6_final.v $(REVB_DIR)/synth/$(TOP).v \
	  $(REVB_DIR)/synth/$(TOP)_modules.v revb/design.json $(REVB_ROUTED_CAMPAIGN) $(REVB_ROUTED_CAMPAIGN)_case

# the revision's lock, design and bench checks, then its flow through placement with the
# gate and the proof of its placed netlist against its RTL
ci-revb: $(REVB_SRC)/patched
	signoff run -j $(SIGNOFF_JOBS) signoff/$(REVB).toml --only lock,design,bench --out $(BUILD)/signoff/$(REVB)_ci
	$(MAKE) --no-print-directory ci-flow equivalence $(REVB_VARS)

revb-signoff: revb-views
	$(MAKE) --no-print-directory check $(REVB_ROUTED)
	$(MAKE) --no-print-directory equivalence $(REVB_ROUTED)
	$(MAKE) --no-print-directory own-checks $(REVB_ROUTED)
	$(MAKE) --no-print-directory views-check handoff-sdc-check $(REVB_VARS)
	signoff run -j $(SIGNOFF_JOBS) signoff/$(REVB).toml $(SIGNOFF_FLAGS)

# ECO 2 of revision B
# Its patch applies after the revision's, to copies of the files that it touches, taken from
# the revision's patched copies where those exist, then from ECO 1's, then from the released
# files. The patched copies go through the whole flow with the revision's floorplan settings.
ECO2_SRC := $(ECO2_DIR)/src
ECO2_STAMPS := $(ECO2_DIR)/stamps
ECO2_PATCH := eco/$(ECO2).patch
ECO2_SIGNOFF := signoff/$(ECO2).toml
ECO2_TOUCHED = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO2_PATCH) 2>/dev/null)
ECO2_COPIES := $(filter $(ECO2_SRC)/%,$(shell python3 -c 'import json; design = json.load(open("eco/dfe_900b_eco2.json")); print(" ".join(design["files"] + design["bench"]["files"]))'))
ECO2_BASES = $(addprefix $(REVB_SRC)/,$(filter $(REVB_TOUCHED),$(ECO2_TOUCHED))) \
  $(addprefix $(ECO_SRC)/,$(filter $(ECO_TOUCHED),$(filter-out $(REVB_TOUCHED),$(ECO2_TOUCHED))))
ECO2_SELFTEST_BENCH = $(if $(filter tests/lockstep_selftest_tb.sv,$(ECO2_TOUCHED)),$(ECO2_SRC),$(ECO_SRC))/tests/lockstep_selftest_tb.sv
ECO2_VARS = DESIGN=eco/dfe_900b_eco2.json SDC_PREFIX=constraints/$(GRADE) SIGNOFF=$(ECO2_SIGNOFF) LEVEL_SETTINGS=flow/$(REVB).tcl \
  SYNTH=$(ECO2_DIR)/synth PD=$(ECO2_PD) VIEWS=$(ECO2_DIR)/views STAMPS=$(ECO2_STAMPS) \
  EQ=$(ECO2_DIR)/equivalence VIEWS_CHECK=$(ECO2_DIR)/views_check HANDOFF_CHECK=$(ECO2_DIR)/handoff_sdc \
  SELFTEST_BENCH=$(ECO2_SELFTEST_BENCH) BENCH_OUT=$(ECO2_DIR)/bench
ECO2_ROUTED = $(ECO2_VARS) CHECKED=$(ECO2_PD)/6_final

.PHONY: eco2-source eco2-synth eco2-place eco2-route eco2 eco2-equivalence eco2-faults eco2-views eco2-signoff \
  eco2-lockstep-selftest ci-eco2 eco2-drc-seed eco2-drc-windows

eco2-source: $(ECO2_SRC)/patched

$(ECO2_STAMPS)/source: $(ECO2_PATCH) $(wildcard $(ECO2_TOUCHED)) $(REVB_SRC)/patched eco/dfe_900b_eco2.json revb/design.json \
  scripts/check_eco_design.py FORCE
	$(call stamp,$(ECO2_PATCH) $(wildcard $(ECO2_TOUCHED)) $(ECO2_BASES) eco/dfe_900b_eco2.json revb/design.json scripts/check_eco_design.py)

$(ECO2_SRC)/patched: $(ECO2_STAMPS)/source
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@for file in $(ECO2_TOUCHED); do \
	  source=$$file; \
	  for base in $(REVB_SRC) $(ECO_SRC); do \
	    if [ -f $$base/$$file ]; then source=$$base/$$file; break; fi; \
	  done; \
	  if [ -f $$source ]; then mkdir -p $(ECO2_SRC)/$$(dirname $$file) && cp $$source $(ECO2_SRC)/$$file; fi; \
	done
	@patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH) \
	  || { echo "$(ECO2_PATCH) does not apply to revision B's files"; exit 1; }
	@$(PYTHON_EXE) scripts/check_eco_design.py $(ECO2_PATCH) revb/design.json eco/dfe_900b_eco2.json $(ECO2_SRC) $(REVB_SRC)
	@touch $@

ifneq ($(ECO2_COPIES),)
$(ECO2_COPIES): $(ECO2_SRC)/patched ;
endif

eco2-synth: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory synth $(ECO2_VARS)

eco2-place: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory place $(ECO2_VARS)

eco2-route: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory route $(ECO2_VARS)

eco2: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory gds $(ECO2_VARS)

eco2-equivalence: eco2
	@$(MAKE) --no-print-directory equivalence $(ECO2_ROUTED)

eco2-views: eco2
	@$(MAKE) --no-print-directory views $(ECO2_VARS)

# the revision's deliberate bugs on files that ECO 2 patches, carried over to its copies
# A bug on lines that the ECO changed does not carry over. It must then be written again in
# eco/faults/dfe_900b_eco2, and that copy must apply to the ECO's copies.
eco2-faults: $(ECO2_SRC)/patched
	@rm -rf $(ECO2_DIR)/faults && mkdir -p $(ECO2_DIR)/faults/carried
	@for fault in $$(sed -n 's/^patch = "\(.*\)"/\1/p' signoff/$(REVB).toml); do \
	  sed 's#^\([-+][-+][-+] [ab]/\)$(REVB_SRC)/#\1#' $$fault > $(ECO2_DIR)/faults/$$(basename $$fault); \
	done
	@scripts/eco_faults.sh $(ECO2_PATCH) $(ECO2_SRC) $(ECO2_DIR)/faults/carried $(ECO2_DIR)/faults/*.patch \
	  > $(ECO2_DIR)/faults/carry.log 2>&1; \
	status=0; \
	for fault in $(ECO2_DIR)/faults/carried/*.patch; do \
	  if [ -f $$fault ]; then cp $$fault eco/faults/dfe_900b_eco2/ && echo "$$(basename $$fault): carried over"; fi; \
	done; \
	for name in $$(sed -n 's/^FAIL \([^:]*\): .*/\1/p' $(ECO2_DIR)/faults/carry.log); do \
	  if [ -f eco/faults/dfe_900b_eco2/$$name ] && patch -p$$(($(words $(subst /, ,$(ECO2_SRC))) + 1)) -s -f --dry-run -d $(ECO2_SRC) \
	    < eco/faults/dfe_900b_eco2/$$name > /dev/null 2>&1; then echo "$$name: written again for the ECO"; \
	  else echo "FAIL $$name: does not carry over, and eco/faults/dfe_900b_eco2/$$name does not apply to the ECO's copies"; status=1; fi; \
	done; \
	exit $$status

# the four-state self-test bench on the ECO's RTL, for the deliberate bugs of its sign-off
eco2-lockstep-selftest:
	@$(MAKE) --no-print-directory lockstep-selftest $(ECO2_VARS)

# the ECO's lock, design and bench checks, then its flow through placement with the gate and
# the proof of its placed netlist against its RTL
ci-eco2: $(ECO2_SRC)/patched
	signoff run -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/$(ECO2)_ci
	$(MAKE) --no-print-directory ci-flow equivalence $(ECO2_VARS)

# the views' bad cases ran with the release's views; the checks are the same scripts
# The frozen check reads revision B's routed DEF.
eco2-signoff: eco2-views
	$(MAKE) --no-print-directory final $(REVB_VARS)
	$(MAKE) --no-print-directory check $(ECO2_ROUTED)
	$(MAKE) --no-print-directory equivalence $(ECO2_ROUTED)
	$(MAKE) --no-print-directory own-checks $(ECO2_ROUTED)
	$(MAKE) --no-print-directory views-check handoff-sdc-check $(ECO2_VARS)
	signoff run -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF) $(SIGNOFF_FLAGS)

# the deck on a further draw of the ECO layout's windows, and the windows covered so far
eco2-drc-seed:
	signoff run -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF) --only drc --seed $(SEED) --out $(BUILD)/drc_eco2_seed$(SEED)

ECO2_DRC_DIRS ?= $(BUILD)/signoff/$(ECO2)/drc $(sort $(wildcard $(BUILD)/drc_eco2_seed*/drc))
eco2-drc-windows:
	@$(PYTHON_EXE) scripts/drc_windows.py $(ECO2_DRC_DIRS) --def $(ECO2_PD)/6_final.def

# cycles per back-end line transfer of every level's RTL under ECO 2's throughput runs, with
# the level's own clocks, in build/throughput/mixes.txt
THROUGHPUT_BENCH ?= eco/$(ECO2).json

.PHONY: throughput-mixes

throughput-mixes: eco-source revb-source eco2-source
	@$(PYTHON_EXE) scripts/throughput_mixes.py --bench-design $(THROUGHPUT_BENCH) --out $(BUILD)/throughput

include tools/tools.mk
