# Own checks: the targets that sign-off does not measure, the scan shift
# through every chain and the four-state reset check, with logs in build/checks/

# The checks read the 1.0 top by default. Release 1.1 runs them on the
# ECO's top and the patched RTL (target checks-eco).
CHECKS ?= $(B)/checks
CHECK_LEVELS := sutri_bank sutri_cover sutri_pfu
CHECK_RTL ?= rtl
PARTITION_NETLISTS := $(B)/sutri_bank/final.v $(B)/sutri_cover/final.v
TOP_NETLIST ?= $(B)/sutri_pfu/final.v
TOP_DEF ?= $(B)/sutri_pfu/final.def
CHANNEL_STAGE ?= $(if $(wildcard $(B)/sutri_pfu/final.odb),final,detail)
CHANNEL_DATABASE ?= $(B)/sutri_pfu/$(CHANNEL_STAGE).odb
TOP_REPORT ?= $(B)/signoff/sutri_pfu$(GRADE_SUFFIX)/report.json
SIGNOFF_REPORTS ?= sutri_bank=$(B)/signoff/sutri_bank$(GRADE_SUFFIX)/report.json sutri_cover=$(B)/signoff/sutri_cover$(GRADE_SUFFIX)/report.json \
                   sutri_pfu=$(TOP_REPORT)
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := rtl/macro_models/fakeregfile_128x64.v rtl/macro_models/fakeregfile_64x64.v

UTILIZATION_sutri_bank := 54
UTILIZATION_sutri_cover := 58

.PHONY: checks check-utilization check-channels check-pins check-vt check-ir check-pipe check-pipe-rtl \
        check-pipe-netlist check-latency check-scan check-reset check-reset-rtl \
        check-reset-partitions check-reset-netlist check-test-inputs timing-excerpts

# The per-level targets are pattern rules, which make never tries for a
# phony target, so they are left off the list above.

checks: check-utilization check-channels check-pins check-vt check-ir check-pipe check-latency check-scan check-reset

# file lists: the RTL as the bench reads it, without the bench; the partitions
# as final netlists under the top's RTL; the whole top as netlists
$(CHECKS)/rtl.f: tb/sutri_tb.f FORCE
	@mkdir -p $(@D)
	grep -E '^(rtl|tests/models)/' $< | sed 's#^rtl/#$(CHECK_RTL)/#; s#^#$(CURDIR)/#' > $@

$(CHECKS)/partitions.f: $(CHECKS)/rtl.f $(CELL_MODELS) FORCE
	@for file in $(PARTITION_NETLISTS); do \
	  test -f $$file || { echo "FAIL $$file not found"; exit 1; }; done
	grep -v -E '/(sutri_bank|sutri_cover)[a-z_]*\.sv$$|/icg_cell\.sv$$' $< > $@
	printf '%s\n' $(abspath $(CELL_MODELS) $(PARTITION_NETLISTS)) >> $@

$(CHECKS)/netlist.f: $(CELL_MODELS) FORCE
	@for file in $(TOP_NETLIST) $(PARTITION_NETLISTS); do \
	  test -f $$file || { echo "FAIL $$file not found"; exit 1; }; done
	printf '%s\n' $(abspath $(CELL_MODELS) $(MACRO_MODELS) $(TOP_NETLIST) $(PARTITION_NETLISTS)) > $@

$(CELL_MODELS): tests/scan/cell_models.py
	python3 tests/scan/cell_models.py $@

# A run passes on exit 0 with its own pass line in the log.
# $(1) name, $(2) simulator, $(3) file list, $(4) bench, $(5) top, $(6) pass line
define simulate
	@mkdir -p $(CHECKS)/$(1)
	cd $(CHECKS)/$(1) && timeout 1200 $(2) -f $(CURDIR)/$(3) +incdir+$(CURDIR)/tests/targets \
	  $(CURDIR)/$(4) --top $(5) > run.log 2>&1 \
	  || { grep -v warning run.log | tail -20; echo "FAIL $(1), see $(CHECKS)/$(1)/run.log"; exit 1; }
	@grep -q '^$(6)$$' $(CHECKS)/$(1)/run.log || { echo "FAIL $(1): no '$(6)' in $(CHECKS)/$(1)/run.log"; exit 1; }
	@grep -E '^(trial 0|layer pipe|reset check|FIGURE|$(6))' $(CHECKS)/$(1)/run.log
endef

# utilization of each partition, final layout without fill
check-utilization: $(addprefix check-utilization-,sutri_bank sutri_cover)
check-utilization-%:
	@mkdir -p $(CHECKS)
	LEVEL=$* TARGET=$(UTILIZATION_$*) $(LAYOUT) scripts/check_utilization.tcl > $(CHECKS)/utilization_$*.log 2>&1 \
	  || { grep -E "utilization|Error" $(CHECKS)/utilization_$*.log; exit 1; }
	@grep "^utilization" $(CHECKS)/utilization_$*.log

# plain channels at the top, and in a derivative the die against its slot
check-channels:
	@mkdir -p $(CHECKS)
	STAGE=$(CHANNEL_STAGE) DATABASE=$(CHANNEL_DATABASE) $(if $(DERIVATIVE),LIMITS=signoff/sutri_pfu$(GRADE_SUFFIX).limits.toml) \
	  $(LAYOUT) scripts/check_channels.tcl > $(CHECKS)/channels.log 2>&1 \
	  || { grep -E "^(channel|slot)|FAIL|Error" $(CHECKS)/channels.log; exit 1; }
	@grep -E "^(channel|slot)" $(CHECKS)/channels.log

# top's pins on their planned edges, as the integration notes' table
check-pins:
	@mkdir -p $(CHECKS)
	python3 scripts/pin_table.py $(TOP_DEF) > $(CHECKS)/pins.txt
	@echo "pins: every top pin on its planned edge ($(TOP_DEF))"

# SLVT share of each level and of all levels
check-vt:
	python3 scripts/check_targets.py vt sutri_bank=$(B)/sutri_bank/final.v \
	  sutri_cover=$(B)/sutri_cover/final.v sutri_pfu=$(TOP_NETLIST)

# Paths from scan_en and test_mode on the routed top, under the flow
# constraints that its build read (the patched ones of releases 1.4 and 2.2)
TEST_INPUT_DIR ?= $(patsubst %/,%,$(dir $(CHANNEL_DATABASE)))
check-test-inputs:
	@mkdir -p $(CHECKS)
	LEVEL=sutri_pfu BUILD_DIR=$(TEST_INPUT_DIR) OUT_DIR=$(CHECKS)/test_inputs $(LAYOUT) scripts/test_input_paths.tcl \
	  > $(CHECKS)/test_inputs.log 2>&1 || { grep -E "^test inputs|Error" $(CHECKS)/test_inputs.log; exit 1; }
	@grep "^test inputs" $(CHECKS)/test_inputs.log

# IR drop of each partition plus the top's, per rail
check-ir:
	python3 scripts/check_targets.py ir $(SIGNOFF_REPORTS)

# layer pipe: three cycles on the RTL and on the top's final netlist
check-pipe: check-pipe-rtl check-pipe-netlist
check-pipe-rtl: $(CHECKS)/rtl.f
	$(call simulate,pipe_rtl,$(SIMULATE),$(CHECKS)/rtl.f,tests/targets/layer_pipe_tb.sv,layer_pipe_tb,PIPE PASS)
check-pipe-netlist: $(CHECKS)/netlist.f
	$(call simulate,pipe_netlist,$(SIMULATE_NETLIST),$(CHECKS)/netlist.f,tests/targets/layer_pipe_tb.sv,layer_pipe_tb,PIPE PASS)

# fan to the first block's passage through S2 in every bank, at both lane
# counts
$(CHECKS)/lanes16.f: $(CHECKS)/rtl.f $(wildcard $(CHECK_RTL)/*.sv $(CHECK_RTL)/macro_models/*.v)
	rm -rf $(CHECKS)/lanes16 && mkdir -p $(CHECKS)/lanes16
	cp -r $(CHECK_RTL) $(CHECKS)/lanes16/rtl
	sed -i 's/\(localparam int BANK_LANES *= *\)32;/\116;/' $(CHECKS)/lanes16/rtl/sutri_pkg.sv
	grep -q 'BANK_LANES *= *16;' $(CHECKS)/lanes16/rtl/sutri_pkg.sv
	sed 's#$(CURDIR)/$(CHECK_RTL)/#$(abspath $(CHECKS))/lanes16/rtl/#' $< > $@

check-latency: $(CHECKS)/rtl.f $(CHECKS)/lanes16.f
	$(call simulate,latency,$(SIMULATE),$(CHECKS)/rtl.f,tests/targets/latency_tb.sv,latency_tb,LATENCY PASS)
	$(call simulate,latency_lanes16,$(SIMULATE),$(CHECKS)/lanes16.f,tests/targets/latency_tb.sv,latency_tb,LATENCY PASS)

# scan shift through every chain of every level
check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))
SCAN_NETLISTS_sutri_bank := $(B)/sutri_bank/final.v
SCAN_NETLISTS_sutri_cover := $(B)/sutri_cover/final.v
SCAN_NETLISTS_sutri_pfu = $(TOP_NETLIST) $(PARTITION_NETLISTS)
check-scan-%: $(CELL_MODELS)
	python3 tests/scan/run_scan.py $* $(SCAN_NETLISTS_$*) --cells $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --simulator "$(SIMULATE_NETLIST)" --work $(CHECKS)/scan_$*

# four-state reset: the RTL, the RTL with the partitions' netlists, and the
# top's netlist. The netlists name the register file macros as escaped
# identifiers of their level, which the bench reaches through the defines.
check-reset: check-reset-rtl check-reset-partitions check-reset-netlist
check-reset-rtl: $(CHECKS)/rtl.f
	$(call simulate,reset_rtl,$(SIMULATE),$(CHECKS)/rtl.f,tests/reset/reset_tb.sv,reset_tb,RESET PASS)

$(CHECKS)/reset_partitions.f: $(CHECKS)/partitions.f FORCE
	cp $< $@
	echo +define+BANK_NETLIST >> $@

$(CHECKS)/reset_netlist.f: $(CHECKS)/netlist.f FORCE
	cp $< $@
	printf '%s\n' +define+BANK_NETLIST +define+TOP_NETLIST >> $@

check-reset-partitions: $(CHECKS)/reset_partitions.f
	$(call simulate,reset_partitions,$(SIMULATE_NETLIST),$(CHECKS)/reset_partitions.f,tests/reset/reset_tb.sv,reset_tb,RESET PASS)
check-reset-netlist: $(CHECKS)/reset_netlist.f
	$(call simulate,reset_netlist,$(SIMULATE_NETLIST),$(CHECKS)/reset_netlist.f,tests/reset/reset_tb.sv,reset_tb,RESET PASS)

# Release 2.1: every pulse of the gated register file clocks against the
# row rule, at both lane counts, and the targeted mutants of that rule.
# Both need CHECK_RTL at the gated RTL, with its model beside it.
.PHONY: check-gating check-gating-mutants
CHECK_MODEL ?= $(patsubst %rtl,%model,$(CHECK_RTL))

$(CHECKS)/gating.f: $(CHECKS)/rtl.f FORCE
	cp $< $@
	echo $(CURDIR)/$(CHECK_MODEL)/sutri_model_pkg.sv >> $@

$(CHECKS)/gating_lanes16.f: $(CHECKS)/lanes16.f FORCE
	cp $< $@
	echo $(CURDIR)/$(CHECK_MODEL)/sutri_model_pkg.sv >> $@

check-gating: $(CHECKS)/gating.f $(CHECKS)/gating_lanes16.f
	$(call simulate,gating,$(SIMULATE),$(CHECKS)/gating.f,tests/gating/access_tb.sv,access_tb,ACCESS PASS)
	$(call simulate,gating_lanes16,$(SIMULATE),$(CHECKS)/gating_lanes16.f,tests/gating/access_tb.sv,access_tb,ACCESS PASS)

check-gating-mutants:
	SIMULATE="$(SIMULATE)" tests/gating/run_mutants.sh $(patsubst %/rtl,%,$(CHECK_RTL)) $(CHECKS)/gating_mutants

# worst sign-off and flat paths of a run, as a page in runs/
# (release 1.1: EXCERPT_TOP=sutri_pfu_eco EXCERPT_FLAT=build/flat_eco).
# A grade signs off its partitions as sutri_bank_1100 and sutri_cover_1100.
# EXCERPT_SUFFIX gives that ending, the grade's own by default, and
# EXCERPT_TOP names the top in full.
RUN ?=
EXCERPT_TOP ?= sutri_pfu
EXCERPT_SUFFIX ?= $(GRADE_SUFFIX)
EXCERPT_FLAT ?= $(B)/flat
EXCERPT_OUTPUT ?= runs/timing_excerpts.rst
timing-excerpts:
	@test -n "$(RUN)" || { echo "FAIL timing-excerpts: name the run, as in make timing-excerpts RUN=r09"; exit 1; }
	python3 scripts/timing_excerpts.py --signoff $(B)/signoff --flat $(EXCERPT_FLAT) --top $(EXCERPT_TOP) \
	  --suffix "$(EXCERPT_SUFFIX)" --run "$(RUN)" --output $(EXCERPT_OUTPUT) $(EXCERPT_EXTRA:%=--extra %)

# Bad inputs of the sign-off configurations' fault entries. This one writes
# over the top's final database, so it belongs in the copy of the project
# where sign-off plants its faults, never in a working build.
fault-moved-bank:
	$(LAYOUT) tests/faults/move_bank.tcl

# The derivative's top with the grade's 2:1 die, for the slot check
fault-grade-die:
	$(LAYOUT) tests/faults/grade_die.tcl

fault-grade-die-lp:
	DATABASE=build/lp/sutri_pfu/final.odb $(LAYOUT) tests/faults/grade_die.tcl

fault-grade-die-lpr:
	DATABASE=build/lp_ready/sutri_pfu/final.odb $(LAYOUT) tests/faults/grade_die.tcl

# The summed IR drop on bad copies of the sign-off reports: the bank's VDD
# drop raised to 1.5%, the bank's ir check ended in an error, and no top
# report. The target passes when the check passes on the reports as they
# are and fails on each copy with its own reason. It can't be a fault entry
# of a configuration, because a level's report is written only when its
# whole run ends.
IR_FAULTS := $(CHECKS)/ir_faults
BANK_REPORT = $(patsubst sutri_bank=%,%,$(filter sutri_bank=%,$(SIGNOFF_REPORTS)))
OTHER_REPORTS = $(filter-out sutri_bank=%,$(SIGNOFF_REPORTS))

# $(1) case, $(2) reports, $(3) what the check must print, as a pattern
define ir_fault
	@! python3 scripts/check_targets.py ir $(2) > $(IR_FAULTS)/$(1).log \
	  || { cat $(IR_FAULTS)/$(1).log; echo "FAIL ir faults: the check passes on $(1)"; exit 1; }
	@grep -E "$(3)" $(IR_FAULTS)/$(1).log \
	  || { cat $(IR_FAULTS)/$(1).log; echo "FAIL ir faults: $(1) fails without '$(3)'"; exit 1; }
endef

.PHONY: fault-moved-bank fault-grade-die fault-grade-die-lp fault-grade-die-lpr check-ir-faults
check-ir-faults:
	@mkdir -p $(IR_FAULTS)
	python3 scripts/check_targets.py ir $(SIGNOFF_REPORTS) > $(IR_FAULTS)/clean.log \
	  || { cat $(IR_FAULTS)/clean.log; echo "FAIL ir faults: the check fails on the reports as they are"; exit 1; }
	@grep -E "^ir .* \+ " $(IR_FAULTS)/clean.log
	python3 tests/faults/bad_ir_report.py $(BANK_REPORT) $(IR_FAULTS)/raised/report.json --drop VDD=1.5
	python3 tests/faults/bad_ir_report.py $(BANK_REPORT) $(IR_FAULTS)/error/report.json --error
	$(call ir_fault,raised,sutri_bank=$(IR_FAULTS)/raised/report.json $(OTHER_REPORTS),^FAIL sutri_bank \+ sutri_pfu VDD: [0-9.]+% over)
	$(call ir_fault,error,sutri_bank=$(IR_FAULTS)/error/report.json $(OTHER_REPORTS),^FAIL sutri_bank: .* the ir check gave no drop)
	$(call ir_fault,untopped,$(filter-out sutri_pfu=%,$(SIGNOFF_REPORTS)),^FAIL the top's drop is not known)
	@echo "ir faults: the summed check fails on all three bad inputs"

# hold cells at every level of both grades, and how many delay only a scan
# input (run r15)
hold-cells:
	python3 scripts/hold_cells.py $(foreach level,sutri_bank sutri_cover sutri_pfu,$(level)=build/$(level)/final.v) \
	  $(foreach level,sutri_bank sutri_cover sutri_pfu,$(level)_1100=build/1100/$(level)/final.v)
