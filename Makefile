# Sutri-PFU: synthesis and layout of the hardened partitions

# Each grade builds in its own folder: the 1.0 GHz releases in build/, the
# 1.1 GHz grade in build/1100/ (targets ending in -1100). GRADE reaches the
# constraints and the layout scripts, which read their grade's settings.
B := build
GRADE ?= 1000
GRADE_SUFFIX = $(if $(filter 1000,$(GRADE)),,_$(GRADE))$(if $(DERIVATIVE),_$(DERIVATIVE))
BUILD_ROOT = $(B)

include tools/tools.mk
include scripts/checks.mk
include scripts/ir_model.mk

LEVELS := sutri_bank sutri_cover
LEVEL ?= sutri_bank
STAGES := floorplan scan place resize detail cts groute droute final

RTL_COMMON := rtl/sutri_pkg.sv rtl/sutri_sram_128x64.sv rtl/sutri_sram_64x64.sv \
              rtl/sutri_clock_gate.sv rtl/sutri_sync.sv
RTL_sutri_bank ?= $(RTL_COMMON) $(wildcard rtl/sutri_bank*.sv)
RTL_sutri_cover ?= $(RTL_COMMON) $(wildcard rtl/sutri_cover*.sv)

# A build whose flow constraints are patched reads them from its own copy,
# which its top's stamps then hold too.
CONSTRAINTS ?= constraints
PATCHED_TOP_SDC = $(filter-out constraints/%,$(CONSTRAINTS)/sutri_pfu.sdc)

export FLOW_HOME PDK_ROOT THREADS LAYOUT_OPTIONS GRADE DERIVATIVE BUILD_ROOT CONSTRAINTS

.PHONY: signoff-1000 layouts-1100 signoff-1100 checks-1100 checks-metal-1100 flat-timing-1100 early-1100 in-1100 signoff-1.3 handoff-1.3 release-1.3 release-1.1
.PHONY: all synth floorplan scan place resize detail cts groute droute final views gds image ci-flow check-floorplan clean-level FORCE equivalence model bench layouts handoff handoff-1.0 handoff-files signoff release
.DELETE_ON_ERROR:

all: detail image

# A stamp holds the digest of a step's inputs and is rewritten only when the
# digest changes, so steps rerun on changed content and never on file dates.
define stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# clock periods of every grade, and a level's settings: its 1.0 GHz files
# and, in a grade, that grade's differences
PERIODS := constraints/clock_periods.sdc
# A derivative's variant (3x2_lp) reads its derivative's settings (3x2) first.
level_settings = $(filter-out flow/$(1)/grade_% flow/$(1)/derivative_%,$(wildcard flow/$(1)/*.tcl)) \
    $(wildcard flow/$(1)/grade_$(GRADE).tcl $(if $(DERIVATIVE),flow/$(1)/derivative_$(DERIVATIVE).tcl)) \
    $(if $(findstring _,$(DERIVATIVE)),$(wildcard flow/$(1)/derivative_$(firstword $(subst _, ,$(DERIVATIVE))).tcl))

define level_rules
$(B)/$(1)/stamp/synth.sha: FORCE
	$$(call stamp,echo grade $$(GRADE); cat $$(RTL_$(1)) tools/synth.tcl tools/tools.mk constraints/$(1)*.sdc $$(PERIODS); $$(TOOL_VERSIONS))

$(B)/$(1)/synth/$(1).v: $(B)/$(1)/stamp/synth.sha
	@mkdir -p $(B)/$(1)/logs
	THREADS=$$(THREADS) $$(SYNTHESIZE) $(1) constraints/$(1).sdc $(B)/$(1)/synth.tmp $$(RTL_$(1)) \
	  > $(B)/$(1)/logs/synth.log 2>&1 || { tail -30 $(B)/$(1)/logs/synth.log; exit 1; }
	rm -rf $(B)/$(1)/synth && mv $(B)/$(1)/synth.tmp $(B)/$(1)/synth
	@grep -E "^(cells|registers|area|worst slack)" $(B)/$(1)/synth/results.txt

$(B)/$(1)/stamp/floorplan.sha: $(B)/$(1)/stamp/synth.sha FORCE
	$$(call stamp,cat $$< flow/lib/common.tcl flow/lib/checks.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl $$(call level_settings,$(1)) constraints/$(1)*.sdc $$(PERIODS) tools/tools.mk $$(PIN_SOURCES_$(1)))
$(B)/$(1)/floorplan.odb: $(B)/$(1)/stamp/floorplan.sha | $(B)/$(1)/synth/$(1).v

$(B)/$(1)/stamp/scan.sha: $(B)/$(1)/stamp/floorplan.sha FORCE
	$$(call stamp,cat $$< flow/lib/scan.tcl)
$(B)/$(1)/scan.odb: $(B)/$(1)/stamp/scan.sha | $(B)/$(1)/floorplan.odb

$(B)/$(1)/stamp/place.sha: $(B)/$(1)/stamp/scan.sha FORCE
	$$(call stamp,cat $$< flow/lib/place.tcl flow/lib/chains.tcl flow/lib/spares.tcl)
$(B)/$(1)/place.odb: $(B)/$(1)/stamp/place.sha | $(B)/$(1)/scan.odb

$(B)/$(1)/stamp/resize.sha: $(B)/$(1)/stamp/place.sha FORCE
	$$(call stamp,cat $$< flow/lib/resize.tcl)
$(B)/$(1)/resize.odb: $(B)/$(1)/stamp/resize.sha | $(B)/$(1)/place.odb

$(B)/$(1)/stamp/detail.sha: $(B)/$(1)/stamp/resize.sha FORCE
	$$(call stamp,cat $$< flow/lib/detail.tcl flow/lib/vt.tcl flow/lib/report.tcl)
$(B)/$(1)/detail.odb: $(B)/$(1)/stamp/detail.sha | $(B)/$(1)/resize.odb

$(B)/$(1)/stamp/cts.sha: $(B)/$(1)/stamp/detail.sha FORCE
	$$(call stamp,cat $$< flow/lib/cts.tcl flow/lib/clocks.tcl $$(LAYOUT_OPTIONS))
$(B)/$(1)/cts.odb: $(B)/$(1)/stamp/cts.sha | $(B)/$(1)/detail.odb

$(B)/$(1)/stamp/groute.sha: $(B)/$(1)/stamp/cts.sha FORCE
	$$(call stamp,cat $$< flow/lib/groute.tcl flow/lib/ports.tcl)
$(B)/$(1)/groute.odb: $(B)/$(1)/stamp/groute.sha | $(B)/$(1)/cts.odb

$(B)/$(1)/stamp/droute.sha: $(B)/$(1)/stamp/groute.sha FORCE
	$$(call stamp,cat $$< flow/lib/droute.tcl)
$(B)/$(1)/droute.odb: $(B)/$(1)/stamp/droute.sha | $(B)/$(1)/groute.odb

$(B)/$(1)/stamp/final.sha: $(B)/$(1)/stamp/droute.sha FORCE
	$$(call stamp,cat $$< flow/lib/final.tcl)
$(B)/$(1)/final.odb: $(B)/$(1)/stamp/final.sha | $(B)/$(1)/droute.odb

$(B)/$(1)/stamp/image.sha: $(B)/$(1)/stamp/detail.sha FORCE
	$$(call stamp,cat $$< flow/lib/image.tcl)
doc/images/$(1)_placed.png: $(B)/$(1)/stamp/image.sha | $(B)/$(1)/detail.odb
	cd $(B)/$(1) && QT_QPA_PLATFORM=offscreen LEVEL=$(1) openroad -no_init -no_splash -exit \
	  $(CURDIR)/flow/lib/image.tcl > logs/image.log 2>&1 || { tail -20 logs/image.log; exit 1; }
	cp $(B)/$(1)/placed.png $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Abstract and timing views of a level, each corner in a run of its own.
# They come from the routed database, or from an earlier stage named in
# VIEW_STAGE while the partition is not yet routed. The second argument
# names further inputs of the runs.
VIEW_STAGE ?= final
VIEW_CORNERS := SS TT FF

define view_rules
$(B)/$(1)/stamp/views.sha: $(B)/$(1)/stamp/$(VIEW_STAGE).sha $(2) FORCE
	$$(call stamp,echo $(VIEW_STAGE); cat $$< flow/lib/views.tcl $(2))

$(B)/$(1)/views/$(1)_%.lib: $(B)/$(1)/stamp/views.sha | $(B)/$(1)/$(VIEW_STAGE).odb
	@mkdir -p $(B)/$(1)/views $(B)/$(1)/logs
	LEVEL=$(1) CORNER=$$* VIEW_STAGE=$(VIEW_STAGE) $$(LAYOUT) flow/lib/views.tcl \
	  > $(B)/$(1)/logs/views_$$*.log 2>&1 || { tail -30 $(B)/$(1)/logs/views_$$*.log; exit 1; }

$(B)/$(1)/views/$(1).lef: $(B)/$(1)/views/$(1)_SS.lib
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# Hand-off constraints of a level, one mode and corner a run, and their
# check against the original constraints on the final layout. The third
# argument names further inputs of the runs.
HANDOFF_MODES := func shift

define handoff_sdc_rules
$(B)/$(1)/handoff/$(1)_$(2)_%.sdc: flow/lib/handoff_sdc.tcl constraints/$(1)_$(2).sdc constraints/$(1)_ports.sdc \
    /opt/signoff/sdc.tcl $(B)/$(1)/final.odb $(3)
	@mkdir -p $(B)/$(1)/logs
	LEVEL=$(1) MODE=$(2) CORNER=$$* $$(LAYOUT) flow/lib/handoff_sdc.tcl > $(B)/$(1)/logs/handoff_$(2)_$$*.log 2>&1 \
	  || { tail -20 $(B)/$(1)/logs/handoff_$(2)_$$*.log; exit 1; }

$(B)/$(1)/handoff/$(1)_$(2)_%.check: $(B)/$(1)/handoff/$(1)_$(2)_%.sdc scripts/check_handoff_sdc.tcl
	LEVEL=$(1) MODE=$(2) CORNER=$$* SDC=constraints/$(1)_$(2).sdc OUT=$$(@:.check=.original) \
	  $$(LAYOUT) scripts/check_handoff_sdc.tcl > $(B)/$(1)/logs/handoff_check_$(2)_$$*.log 2>&1 \
	  || { tail -20 $(B)/$(1)/logs/handoff_check_$(2)_$$*.log; exit 1; }
	LEVEL=$(1) MODE=$(2) CORNER=$$* SDC=$$< BASE=$$(@:.check=.original) OUT=$$(@:.check=.resolved) \
	  $$(LAYOUT) scripts/check_handoff_sdc.tcl >> $(B)/$(1)/logs/handoff_check_$(2)_$$*.log 2>&1 \
	  || { grep -E "^(port slack|FAIL)|Error" $(B)/$(1)/logs/handoff_check_$(2)_$$*.log; exit 1; }
	grep "^port slack" $(B)/$(1)/logs/handoff_check_$(2)_$$*.log > $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# GDS from the final DEF. The register files have no layout and stay black
# boxes.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
           asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
           fakeregfile_128x64.lef fakeregfile_64x64.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
             asap7sc7p5t_28_R_220121a.gds)

$(B)/%/final.def: $(B)/%/final.odb ;

$(B)/%/final.gds: $(B)/%/final.def flow/lib/gds.py
	klayout -zz -rd design=$* -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEF)" \
	  -rd cell_gds="$(GDS_CELLS)" -rd allow_empty='fakeregfile_.*' \
	  -r flow/lib/gds.py > $(B)/$*/logs/gds.log 2>&1 || { tail -20 $(B)/$*/logs/gds.log; exit 1; }
	@grep "^gds:" $(B)/$*/logs/gds.log

# every layout step reads the previous step's database and writes its own
define stage_rule
$(B)/%/$(1).odb:
	@mkdir -p $(B)/$$*/logs $(B)/$$*/reports
	@echo "$$* $(1)"
	@start=$$$$(date +%s); \
	LEVEL=$$* STAGE=$(1) $$(LAYOUT) flow/lib/$(1).tcl > $(B)/$$*/logs/$(1).log 2>&1 \
	  || { tail -40 $(B)/$$*/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(B)/$$*/logs/times.txt
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# the top level, with the partitions read as blocks
include flow/sutri_pfu/rules.mk

# release 1.1: the functional ECO on the routed top
include flow/eco/rules.mk

# release 1.3: the metal-only change on the grade's spared base
include flow/metal/rules.mk

# release 2.1: the register file gating patches
include flow/gating/rules.mk

# releases 1.4 and 2.2: ready pins held low by their resets
include flow/ready/rules.mk

synth: $(B)/$(LEVEL)/synth/$(LEVEL).v
floorplan scan place resize detail cts groute droute: %: $(B)/$(LEVEL)/%.odb
final: $(B)/$(LEVEL)/final.odb $(B)/$(LEVEL)/final.gds
gds: $(B)/$(LEVEL)/final.gds
views: $(VIEW_CORNERS:%=$(B)/$(LEVEL)/views/$(LEVEL)_%.lib) $(B)/$(LEVEL)/views/$(LEVEL).lef
image: doc/images/$(LEVEL)_placed.png

check-floorplan: $(B)/$(LEVEL)/detail.odb
	LEVEL=$(LEVEL) $(LAYOUT) scripts/check_floorplan.tcl > $(B)/$(LEVEL)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "FAIL|Error" $(B)/$(LEVEL)/logs/check_floorplan.log | head -20; exit 1; }
	@grep -E "^(utilization|chain|floorplan check)" $(B)/$(LEVEL)/logs/check_floorplan.log

# CI: the bank through placement, with the layout checks. Global placement
# already stops on open supplies, illegal macros, unmatched or missing
# constraints; the legal placement costs seconds more and is what the
# floorplan check reads.
ci-flow:
	$(MAKE) LEVEL=sutri_bank detail
	$(MAKE) LEVEL=sutri_bank check-floorplan

clean-level:
	rm -rf $(B)/$(LEVEL)

FORCE:

# netlist of the placed level, and its equivalence with the RTL
$(B)/%/detail.v: $(B)/%/detail.odb flow/lib/netlist.tcl
	LEVEL=$* FROM=detail $(LAYOUT) flow/lib/netlist.tcl > $(B)/$*/logs/netlist.log 2>&1 \
	  || { tail -20 $(B)/$*/logs/netlist.log; exit 1; }

equivalence: $(B)/$(LEVEL)/detail.v
	$(EQUIVALENCE_CHECK) $(LEVEL) detail $(RTL_$(LEVEL))

# protocol models, outside CI
model:
	model/murphi/run.sh

# the bench on the simulator and on Verilator
bench:
	SIMULATE="$(SIMULATE)" bash tests/run_bench.sh sim
	bash tests/run_bench.sh verilator

# every level from RTL to GDS, partitions first
layouts:
	$(MAKE) LEVEL=sutri_bank final views
	$(MAKE) LEVEL=sutri_cover final views
	$(MAKE) LEVEL=sutri_pfu final views

# Hand-off for chip integration: the files that flow/handoff.txt lists, each
# from its source in the build, after every hand-off constraint has passed
# its check. The flat timing reports have no rule of their own, so the
# listing step finds them missing if flat-timing did not write them.
# Release 1.1 hands off the ECO's top (flow/handoff.txt); the 1.0 hand-off
# stays buildable with make handoff-1.0 (flow/handoff_1.0.txt).
HANDOFF ?= $(B)/handoff
HANDOFF_LIST ?= flow/handoff.txt
HANDOFF_SOURCES := $(addprefix $(B)/,$(shell awk '!/^\#/ && NF { print $$2 }' $(HANDOFF_LIST)))
HANDOFF_CHECKS := $(patsubst %.sdc,%.check,$(filter %.sdc,$(HANDOFF_SOURCES)))

handoff: layouts eco
	$(MAKE) flat-timing-eco
	$(MAKE) handoff-files

handoff-1.0: layouts
	$(MAKE) flat-timing
	$(MAKE) handoff-files HANDOFF_LIST=flow/handoff_1.0.txt HANDOFF=$(B)/handoff_1.0

handoff-files: $(filter-out $(B)/flat/% $(B)/flat_eco/% $(B)/flat_metal/%,$(HANDOFF_SOURCES)) $(HANDOFF_CHECKS)
	@cat $(filter $(B)/sutri_pfu/% $(B)/eco/% $(B)/metal/%,$(HANDOFF_CHECKS)) /dev/null
	python3 scripts/handoff.py $(HANDOFF_LIST) $(B) $(HANDOFF)

# Sign-off of the current releases: release 1.1 at 1.0 GHz with its base
# (release 1.0), then release 1.3, the 1.1 GHz grade's spared base and its
# metal change, and release 1.4, its second metal change, then release 2.0,
# the 3:2 derivative, whose bank is 1.3's and signed off with it, then
# releases 2.1 and 2.2, whose cover is 2.0's and signed off with it. Each
# run signs off its partitions first (side by side), then its tops, then
# runs flat timing and the project's own checks; each run must end in PASS,
# or in OPEN with every miss listed. The parts run alone as signoff-1000,
# signoff-1.3, signoff-1.4, signoff-2.0, signoff-2.1 and signoff-2.2.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) signoff-1000
	$(MAKE) signoff-1.3
	$(MAKE) signoff-1.4 SIGNOFF_PARTS=0
	$(MAKE) signoff-2.0 SIGNOFF_BANK=0
	$(MAKE) signoff-2.1 SIGNOFF_COVER=0
	$(MAKE) signoff-2.2 SIGNOFF_PARTS=0

signoff-1000: layouts eco
	$(MAKE) -j 2 signoff-sutri_bank signoff-sutri_cover
	$(MAKE) signoff-sutri_pfu
	$(MAKE) signoff-sutri_pfu_eco
	$(MAKE) flat-timing
	$(MAKE) flat-timing-eco
	$(MAKE) checks
	$(MAKE) checks-eco

# one level's run; the two partitions' runs go side by side
signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B)/signoff/$* > $(B)/signoff_$*.log 2>&1; \
	  tail -1 $(B)/signoff_$*.log; \
	  tail -1 $(B)/signoff_$*.log | grep -qE "^SIGNOFF (PASS|OPEN)"

# A release: sign-off at the release bars, where nothing may be open, then
# the hand-off and the timing excerpts of the run named in RUN. make release
# makes the newest, 2.2; release-1.4 makes the first chip's, and
# release-2.1, release-2.0, release-1.3 and release-1.1 remake the others.
# Release 1.2 is made from its own commit, 0641624 (make release-1100).
release: release-2.2

release-1.1:
	test -n "$(RUN)" || { echo "FAIL release-1.1: name the run, as in make release-1.1 RUN=r14"; exit 1; }
	$(MAKE) signoff-1000 SIGNOFF_FLAGS=--release
	$(MAKE) handoff
	$(MAKE) timing-excerpts RUN=$(RUN) EXCERPT_TOP=sutri_pfu_eco EXCERPT_FLAT=$(B)/flat_eco

# The 1.1 GHz grade: release 1.1's function, from the frozen RTL with the
# patches of eco/ applied to a copy, built again at the grade's clock in
# build/1100. make in-1100 DO="..." runs any other target in the grade.
B_1100 := build/1100
IN_1100 = $(MAKE) B=$(B_1100) GRADE=1100 RTL_sutri_pfu="$(patsubst rtl/%,$(B_1100)/eco/src/rtl/%,$(RTL_sutri_pfu))"

layouts-1100:
	$(IN_1100) layouts

in-1100:
	$(IN_1100) $(DO)

flat-timing-1100: layouts-1100
	$(IN_1100) flat-timing

checks-1100:
	$(IN_1100) checks CHECK_RTL=$(B_1100)/eco/src/rtl

signoff-1100: layouts-1100
	$(IN_1100) -j 2 signoff-sutri_bank_1100 signoff-sutri_cover_1100
	$(IN_1100) signoff-sutri_pfu_1100
	$(IN_1100) flat-timing
	$(MAKE) checks-1100

# Release 1.3: the grade's spared base and its metal change. The change is
# made while the partitions are signed off, and the two tops' runs go side
# by side once the partitions have passed.
signoff-1.3: layouts-1100
	$(IN_1100) -j 3 metal signoff-sutri_bank_1100 signoff-sutri_cover_1100
	$(IN_1100) -j 2 signoff-sutri_pfu_1100 signoff-sutri_pfu_1100_metal
	$(IN_1100) -j 2 flat-timing flat-timing-metal
	$(MAKE) -j 2 checks-1100 checks-metal-1100

checks-metal-1100:
	$(IN_1100) checks-metal

handoff-1.3: layouts-1100
	$(IN_1100) metal
	$(IN_1100) flat-timing-metal
	$(IN_1100) handoff-files HANDOFF_LIST=flow/handoff_1.3.txt

release-1.3:
	test -n "$(RUN)" || { echo "FAIL release-1.3: name the run, as in make release RUN=r19"; exit 1; }
	$(MAKE) signoff-1.3 SIGNOFF_FLAGS=--release
	$(MAKE) handoff-1.3
	$(IN_1100) timing-excerpts RUN=$(RUN) EXCERPT_TOP=sutri_pfu_1100_metal EXCERPT_FLAT=$(B_1100)/flat_metal \
	  EXCERPT_OUTPUT=runs/timing_excerpts_1_3.rst

# constraints and taps of each grade level on its synthesized netlist
early-1100:
	$(IN_1100) $(B_1100)/sutri_bank/synth/sutri_bank.v $(B_1100)/sutri_cover/synth/sutri_cover.v $(B_1100)/sutri_pfu/synth/sutri_pfu.v
	for level in sutri_bank sutri_cover sutri_pfu; do \
	  GRADE=1100 signoff run signoff/$${level}_1100.toml --early $(B_1100)/$$level/synth/$$level.v > $(B_1100)/early_$$level.log 2>&1; \
	  tail -1 $(B_1100)/early_$$level.log; tail -1 $(B_1100)/early_$$level.log | grep -q "^SIGNOFF PARTIAL" || exit 1; \
	done

# The 3:2 derivative, release 2.0: release 1.3's function with its register
# change synthesized in (the RTL with eco/ and eco/metal/ applied to a
# copy), built at the grade in build/3x2. The bank is the grade's, reused
# as built in build/1100; the cover and the top are laid out again with the
# settings in each level's derivative_3x2.tcl. make in-3x2 DO="..." runs
# any other target in the derivative.
B_3X2 := build/3x2
IN_3X2 = $(MAKE) B=$(B_3X2) GRADE=1100 DERIVATIVE=3x2 \
    RTL_sutri_pfu="$(patsubst rtl/%,$(B_3X2)/metal/src/rtl/%,$(RTL_sutri_pfu))"

.PHONY: spare-map-3x2 bank-3x2 layouts-3x2 in-3x2 flat-timing-3x2 checks-3x2 early-3x2 signoff-2.0 handoff-2.0 release-2.0

bank-3x2:
	$(IN_1100) LEVEL=sutri_bank final views
	mkdir -p $(B_3X2)
	ln -sfn ../1100/sutri_bank $(B_3X2)/sutri_bank

layouts-3x2: bank-3x2
	$(IN_3X2) LEVEL=sutri_cover final views
	$(IN_3X2) LEVEL=sutri_pfu final views

in-3x2:
	$(IN_3X2) $(DO)

flat-timing-3x2: layouts-3x2
	$(IN_3X2) flat-timing

# The bank's sign-off is the grade's own run, in build/1100/signoff.
checks-3x2:
	$(IN_3X2) checks CHECK_RTL=$(B_3X2)/metal/src/rtl \
	  SIGNOFF_REPORTS="sutri_bank=$(B_1100)/signoff/sutri_bank_1100/report.json sutri_cover=$(B_3X2)/signoff/sutri_cover_1100_3x2/report.json sutri_pfu=$(B_3X2)/signoff/sutri_pfu_1100_3x2/report.json"

# Release 2.0's sign-off: the bank once for both releases (make signoff has
# already run it for 1.3 and passes SIGNOFF_BANK=0), the cover beside it,
# then the top, flat timing and the own checks.
SIGNOFF_BANK ?= 1
signoff-2.0: layouts-3x2
	$(MAKE) -j 2 $(if $(filter 1,$(SIGNOFF_BANK)),bank-signoff-1100) cover-signoff-3x2
	$(IN_3X2) signoff-sutri_pfu_1100_3x2
	$(IN_3X2) flat-timing
	$(MAKE) checks-3x2

.PHONY: bank-signoff-1100 cover-signoff-3x2
# The bank's sign-off reads the grade's patched copy of the RTL and bench.
bank-signoff-1100:
	$(IN_1100) eco-src
	$(IN_1100) signoff-sutri_bank_1100

# The cover's sign-off reads the derivative's patched copy of the bench.
cover-signoff-3x2:
	$(IN_3X2) metal-src
	$(IN_3X2) signoff-sutri_cover_1100_3x2

handoff-2.0: layouts-3x2
	$(IN_3X2) flat-timing
	$(IN_3X2) handoff-files HANDOFF_LIST=flow/handoff_2.0.txt

release-2.0:
	test -n "$(RUN)" || { echo "FAIL release-2.0: name the run, as in make release RUN=r24"; exit 1; }
	$(MAKE) signoff-2.0 SIGNOFF_FLAGS=--release
	$(MAKE) handoff-2.0
	ln -sfn ../../1100/signoff/sutri_bank_1100 $(B_3X2)/signoff/sutri_bank_1100_3x2
	$(IN_3X2) timing-excerpts RUN=$(RUN) EXCERPT_TOP=sutri_pfu_1100_3x2 EXCERPT_FLAT=$(B_3X2)/flat \
	  EXCERPT_OUTPUT=runs/timing_excerpts_2_0.rst

# the derivative's spares at every level, with their places
spare-map-3x2:
	@mkdir -p $(B_3X2)/spares
	python3 scripts/spare_map.py sutri_bank=$(B_1100)/sutri_bank/final.def sutri_cover=$(B_3X2)/sutri_cover/final.def \
	  sutri_pfu=$(B_3X2)/sutri_pfu/final.def --lef $(filter-out $(B)/%,$(SPARE_LEFS)) \
	  $(B_3X2)/sutri_bank/views/sutri_bank.lef $(B_3X2)/sutri_cover/views/sutri_cover.lef --map $(B_3X2)/spares/map.csv \
	  | tee $(B_3X2)/spares/summary.txt

# Release 2.1: release 2.0 with gated register file clocks, built in
# build/lp from the RTL with the patches of eco/, eco/metal/ and then
# eco/gating/ applied to a copy. The bank and the top are laid out again
# with the settings in each level's derivative_3x2_lp.tcl, which the top
# reads after its derivative_3x2.tcl. The bank takes its pins from the
# grade's routed bank, built first, and the cover is release 2.0's, reused
# as built in build/3x2. make in-lp DO="..." runs any other target there.
B_LP := build/lp
LP_RTL := $(B_LP)/gating/src/rtl
IN_LP = $(MAKE) B=$(B_LP) GRADE=1100 DERIVATIVE=3x2_lp \
    RTL_sutri_pfu="$(patsubst rtl/%,$(LP_RTL)/%,$(RTL_sutri_pfu))" \
    RTL_sutri_bank="$(patsubst rtl/%,$(LP_RTL)/%,$(RTL_sutri_bank))" \
    PIN_SOURCES_sutri_bank="flow/lib/pin_copy.tcl $(B_1100)/sutri_bank/final.def"

.PHONY: cover-lp bank-lp layouts-lp in-lp flat-timing-lp checks-lp signoff-2.1 handoff-2.1 release-2.1 bank-signoff-lp

cover-lp:
	$(IN_3X2) LEVEL=sutri_cover final views
	mkdir -p $(B_LP)
	ln -sfn ../3x2/sutri_cover $(B_LP)/sutri_cover

bank-lp: bank-3x2
	$(IN_LP) gating-src
	$(IN_LP) LEVEL=sutri_bank final views

layouts-lp: cover-lp bank-lp
	$(IN_LP) LEVEL=sutri_pfu final views

in-lp:
	$(IN_LP) gating-src
	$(IN_LP) $(DO)

flat-timing-lp: layouts-lp
	$(IN_LP) flat-timing

checks-lp:
	$(IN_LP) checks check-gating check-gating-mutants CHECK_RTL=$(LP_RTL) \
	  SIGNOFF_REPORTS="sutri_bank=$(B_LP)/signoff/sutri_bank_1100_lp/report.json sutri_cover=$(B_3X2)/signoff/sutri_cover_1100_3x2/report.json sutri_pfu=$(B_LP)/signoff/sutri_pfu_1100_3x2_lp/report.json"

# Release 2.1's sign-off: the gated bank, and the cover beside it unless
# make signoff has already run it for release 2.0 (SIGNOFF_COVER=0), then
# the top, flat timing and the own checks.
SIGNOFF_COVER ?= 1
signoff-2.1: layouts-lp
	$(MAKE) -j 2 bank-signoff-lp $(if $(filter 1,$(SIGNOFF_COVER)),cover-signoff-3x2)
	$(IN_LP) signoff-sutri_pfu_1100_3x2_lp
	$(IN_LP) flat-timing
	$(MAKE) checks-lp

bank-signoff-lp:
	$(IN_LP) gating-src
	$(IN_LP) signoff-sutri_bank_1100_lp

handoff-2.1: layouts-lp
	$(IN_LP) flat-timing
	$(IN_LP) handoff-files HANDOFF_LIST=flow/handoff_2.1.txt

release-2.1:
	test -n "$(RUN)" || { echo "FAIL release-2.1: name the run, as in make release-2.1 RUN=r31"; exit 1; }
	$(MAKE) signoff-2.1 SIGNOFF_FLAGS=--release
	$(MAKE) handoff-2.1
	ln -sfn sutri_bank_1100_lp $(B_LP)/signoff/sutri_bank_1100_3x2_lp
	ln -sfn ../../3x2/signoff/sutri_cover_1100_3x2 $(B_LP)/signoff/sutri_cover_1100_3x2_lp
	$(MAKE) gated-paths-lp
	$(IN_LP) timing-excerpts RUN=$(RUN) EXCERPT_TOP=sutri_pfu_1100_3x2_lp EXCERPT_FLAT=$(B_LP)/flat \
	  EXCERPT_OUTPUT=runs/timing_excerpts_2_1.rst EXCERPT_EXTRA="$$(ls $(B_LP)/gated_paths/*.rpt)"

# worst paths into the register files' read enables and clock gates of the
# gated bank and of the top, with their sign-off runs' parasitics
.PHONY: gated-paths-lp
gated-paths-lp:
	rm -rf $(B_LP)/gated_paths && mkdir -p $(B_LP)/gated_paths
	for level in sutri_bank:sutri_bank_1100_lp sutri_pfu:sutri_pfu_1100_3x2_lp; do \
	  LEVEL=$${level%%:*} GRADE=1100 BUILD_ROOT=$(B_LP) SIGNOFF_DIR=$(B_LP)/signoff/$${level##*:} OUT_DIR=$(B_LP)/gated_paths \
	    $(LAYOUT) scripts/gated_paths.tcl > $(B_LP)/gated_paths/$${level%%:*}.log 2>&1 \
	    || { tail -20 $(B_LP)/gated_paths/$${level%%:*}.log; exit 1; }; \
	  grep "^gated paths:" $(B_LP)/gated_paths/$${level%%:*}.log; \
	done

# Release 1.4: release 1.3 with its ready pins held low by their resets, a
# second metal-only change on release 1.3's changed top (target ready in
# the grade), with the patches of eco/ready/ on release 1.3's copy. The
# partitions are signed off first unless make signoff has already run them
# (SIGNOFF_PARTS=0), then the changed top.
.PHONY: ready-1100 signoff-1.4 checks-ready-1100 handoff-1.4 release-1.4

ready-1100: layouts-1100
	$(IN_1100) metal
	$(IN_1100) ready

SIGNOFF_PARTS ?= 1
signoff-1.4: ready-1100
	$(if $(filter 1,$(SIGNOFF_PARTS)),$(IN_1100) -j 2 signoff-sutri_bank_1100 signoff-sutri_cover_1100)
	$(IN_1100) ready-src
	$(IN_1100) signoff-sutri_pfu_1100_ready
	$(IN_1100) flat-timing-ready
	$(MAKE) checks-ready-1100

checks-ready-1100:
	$(IN_1100) checks-ready

handoff-1.4: ready-1100
	$(IN_1100) flat-timing-ready
	$(IN_1100) handoff-files HANDOFF_LIST=flow/handoff_1.4.txt HANDOFF=$(B_1100)/handoff_1.4

release-1.4:
	test -n "$(RUN)" || { echo "FAIL release-1.4: name the run, as in make release-1.4 RUN=r34"; exit 1; }
	$(MAKE) signoff-1.4 SIGNOFF_FLAGS=--release
	$(MAKE) handoff-1.4
	$(IN_1100) timing-excerpts RUN=$(RUN) EXCERPT_TOP=sutri_pfu_1100_ready EXCERPT_FLAT=$(B_1100)/flat_ready \
	  EXCERPT_OUTPUT=runs/timing_excerpts_1_4.rst

# Release 2.2: release 2.1 with its ready pins held low by their resets and
# the patched flow constraints, built in build/lp_ready from the patches of
# eco/ready/ on release 2.1's copy. Only the top is synthesized and laid out
# again, on release 2.1's settings; the gated bank and the cover are
# release 2.1's, linked. make in-lpr DO="..." runs any other target there.
B_LPR := build/lp_ready
LPR_SRC := $(B_LPR)/ready/src
# The partitions' sources are named as release 2.1's build names them, so
# that their linked folders are up to date here too and never rebuilt.
IN_LPR = $(MAKE) B=$(B_LPR) GRADE=1100 DERIVATIVE=3x2_lp READY_BASE=gating CONSTRAINTS=$(LPR_SRC)/constraints IMAGE_SUFFIX=_1100_3x2_ready \
    RTL_sutri_pfu="$(patsubst rtl/%,$(LPR_SRC)/rtl/%,$(RTL_sutri_pfu))" \
    RTL_sutri_bank="$(patsubst rtl/%,$(LP_RTL)/%,$(RTL_sutri_bank))" \
    PIN_SOURCES_sutri_bank="flow/lib/pin_copy.tcl $(B_1100)/sutri_bank/final.def"

.PHONY: partitions-lpr layouts-lpr in-lpr checks-lpr signoff-2.2 handoff-2.2 release-2.2

partitions-lpr: cover-lp bank-lp
	mkdir -p $(B_LPR)
	ln -sfn ../lp/sutri_bank $(B_LPR)/sutri_bank
	ln -sfn ../3x2/sutri_cover $(B_LPR)/sutri_cover

layouts-lpr: partitions-lpr
	$(IN_LPR) ready-src
	$(IN_LPR) LEVEL=sutri_pfu final views

in-lpr:
	$(IN_LPR) ready-src
	$(IN_LPR) $(DO)

checks-lpr:
	$(IN_LPR) checks check-gating check-gating-mutants check-test-inputs CHECK_RTL=$(LPR_SRC)/rtl \
	  SIGNOFF_REPORTS="sutri_bank=$(B_LP)/signoff/sutri_bank_1100_lp/report.json sutri_cover=$(B_3X2)/signoff/sutri_cover_1100_3x2/report.json sutri_pfu=$(B_LPR)/signoff/sutri_pfu_1100_3x2_ready/report.json"

# Release 2.2's sign-off: the gated bank and the cover side by side unless
# make signoff has already run them (SIGNOFF_PARTS=0), then the top, flat
# timing and the own checks.
signoff-2.2: layouts-lpr
	$(if $(filter 1,$(SIGNOFF_PARTS)),$(MAKE) -j 2 bank-signoff-lp cover-signoff-3x2)
	$(IN_LPR) ready-src
	$(IN_LPR) signoff-sutri_pfu_1100_3x2_ready
	$(IN_LPR) flat-timing
	$(MAKE) checks-lpr

handoff-2.2: layouts-lpr
	$(IN_LPR) flat-timing
	$(IN_LPR) handoff-files HANDOFF_LIST=flow/handoff_2.2.txt

release-2.2:
	test -n "$(RUN)" || { echo "FAIL release-2.2: name the run, as in make release-2.2 RUN=r35"; exit 1; }
	$(MAKE) signoff-2.2 SIGNOFF_FLAGS=--release
	$(MAKE) handoff-2.2
	mkdir -p $(B_LPR)/signoff
	ln -sfn ../../lp/signoff/sutri_bank_1100_lp $(B_LPR)/signoff/sutri_bank_1100_3x2_lp
	ln -sfn ../../3x2/signoff/sutri_cover_1100_3x2 $(B_LPR)/signoff/sutri_cover_1100_3x2_lp
	$(IN_LPR) timing-excerpts RUN=$(RUN) EXCERPT_TOP=sutri_pfu_1100_3x2_ready EXCERPT_FLAT=$(B_LPR)/flat \
	  EXCERPT_OUTPUT=runs/timing_excerpts_2_2.rst
