# sutri_pfu: the top level, with the partitions read as blocks

TOP_UNITS := sutri_pfu sutri_fan_queue sutri_edge_setup sutri_walker sutri_hub \
             sutri_config sutri_counters sutri_layer_pipe sutri_top_reset sutri_top_box_range
RTL_sutri_pfu := $(RTL_COMMON) $(TOP_UNITS:%=rtl/%.sv)
TOP_BOXES := $(B)/sutri_pfu/boxes/sutri_bank.sv $(B)/sutri_pfu/boxes/sutri_cover.sv
PARTITION_VIEWS ?=
TOP_VIEWS := $(if $(PARTITION_VIEWS), \
    $(wildcard $(PARTITION_VIEWS)/sutri_bank*.lef $(PARTITION_VIEWS)/sutri_bank_*.lib \
               $(PARTITION_VIEWS)/sutri_cover*.lef $(PARTITION_VIEWS)/sutri_cover_*.lib), \
    $(foreach level,sutri_bank sutri_cover,$(B)/$(level)/views/$(level).lef $(B)/$(level)/views/$(level)_SS.lib))
export PARTITION_VIEWS

# The partitions are built in their own runs, so the top reads their RTL
# marked as black boxes and keeps only their ports.
$(B)/sutri_pfu/boxes/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	sed 's/^module $*\b/(* blackbox *)\nmodule $*/' $< > $@

# In the grade the top's RTL is the patched copy, made first.
$(B)/sutri_pfu/stamp/synth.sha: FORCE $(if $(filter $(B)/eco/%,$(RTL_sutri_pfu)),$(B)/eco/src/applied.txt) \
    $(if $(filter $(B)/metal/%,$(RTL_sutri_pfu)),$(B)/metal/src/applied.txt) \
    $(if $(filter $(B)/gating/%,$(RTL_sutri_pfu)),$(B)/gating/src/applied.txt) \
    $(if $(filter $(B)/ready/%,$(RTL_sutri_pfu)),$(B)/ready/src/applied.txt)
	$(call stamp,echo grade $(GRADE); cat $(RTL_sutri_pfu) rtl/sutri_bank.sv rtl/sutri_cover.sv tools/synth.tcl tools/tools.mk constraints/sutri_pfu*.sdc $(PATCHED_TOP_SDC) $(PERIODS); $(TOOL_VERSIONS))

$(B)/sutri_pfu/synth/sutri_pfu.v: $(B)/sutri_pfu/stamp/synth.sha $(TOP_BOXES)
	@mkdir -p $(B)/sutri_pfu/logs
	THREADS=$(THREADS) $(SYNTHESIZE) sutri_pfu $(CONSTRAINTS)/sutri_pfu.sdc $(B)/sutri_pfu/synth.tmp \
	  $(RTL_sutri_pfu) $(TOP_BOXES) > $(B)/sutri_pfu/logs/synth.log 2>&1 \
	  || { tail -30 $(B)/sutri_pfu/logs/synth.log; exit 1; }
	rm -rf $(B)/sutri_pfu/synth && mv $(B)/sutri_pfu/synth.tmp $(B)/sutri_pfu/synth
	@grep -i "^ *total\|cells" $(B)/sutri_pfu/synth/results.txt | head -5

# layout stages: the top's own scripts where it differs from a partition
TOP_COMMON := flow/lib/common.tcl flow/lib/checks.tcl flow/sutri_pfu/setup.tcl flow/sutri_pfu/query.tcl \
              constraints/sutri_pfu*.sdc $(PATCHED_TOP_SDC) $(PERIODS) tools/tools.mk $(wildcard flow/sutri_pfu/grade_$(GRADE).tcl) \
              $(if $(DERIVATIVE),$(wildcard flow/sutri_pfu/derivative_$(DERIVATIVE).tcl)) \
              $(if $(findstring _,$(DERIVATIVE)),$(wildcard flow/sutri_pfu/derivative_$(firstword $(subst _, ,$(DERIVATIVE))).tcl))
define top_stage
$(B)/sutri_pfu/stamp/$(1).sha: $(B)/sutri_pfu/stamp/$(2).sha FORCE
	$$(call stamp,cat $$< $(3) $$(TOP_COMMON) $$(TOP_VIEWS))

$(B)/sutri_pfu/$(1).odb: $(B)/sutri_pfu/stamp/$(1).sha | $(4)
	@mkdir -p $(B)/sutri_pfu/logs $(B)/sutri_pfu/reports
	@echo "sutri_pfu $(1)"
	@start=$$$$(date +%s); \
	LEVEL=sutri_pfu STAGE=$(1) $$(LAYOUT) $(firstword $(3)) > $(B)/sutri_pfu/logs/$(1).log 2>&1 \
	  || { tail -40 $(B)/sutri_pfu/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(B)/sutri_pfu/logs/times.txt
endef
$(eval $(call top_stage,floorplan,synth,flow/sutri_pfu/floorplan.tcl flow/sutri_pfu/pins.tcl flow/sutri_pfu/power.tcl $(PIN_SOURCES_sutri_pfu),$(B)/sutri_pfu/synth/sutri_pfu.v $(TOP_VIEWS)))
$(eval $(call top_stage,scan,floorplan,flow/lib/scan.tcl,$(B)/sutri_pfu/floorplan.odb))
$(eval $(call top_stage,place,scan,flow/sutri_pfu/place.tcl flow/lib/chains.tcl flow/lib/spares.tcl flow/lib/report.tcl,$(B)/sutri_pfu/scan.odb))
$(eval $(call top_stage,resize,place,flow/lib/resize.tcl flow/lib/report.tcl,$(B)/sutri_pfu/place.odb))
$(eval $(call top_stage,detail,resize,flow/lib/detail.tcl flow/lib/vt.tcl flow/lib/report.tcl,$(B)/sutri_pfu/resize.odb))
$(eval $(call top_stage,cts,detail,flow/sutri_pfu/clock.tcl flow/lib/clocks.tcl flow/lib/chains.tcl flow/lib/vt.tcl flow/lib/report.tcl $(LAYOUT_OPTIONS),$(B)/sutri_pfu/detail.odb))
$(eval $(call top_stage,groute,cts,flow/sutri_pfu/route.tcl flow/lib/spares.tcl flow/lib/ports.tcl flow/lib/vt.tcl flow/lib/report.tcl,$(B)/sutri_pfu/cts.odb))
$(eval $(call top_stage,droute,groute,flow/lib/droute.tcl $(LAYOUT_OPTIONS),$(B)/sutri_pfu/groute.odb))
$(eval $(call top_stage,final,droute,flow/lib/final.tcl flow/lib/clocks.tcl flow/lib/report.tcl,$(B)/sutri_pfu/droute.odb))

doc/images/sutri_pfu_placed.png: $(B)/sutri_pfu/stamp/detail.sha flow/sutri_pfu/image.tcl | $(B)/sutri_pfu/detail.odb
	LEVEL=sutri_pfu QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/sutri_pfu/image.tcl > $(B)/sutri_pfu/logs/image.log 2>&1 || { tail -20 $(B)/sutri_pfu/logs/image.log; exit 1; }
	cp $(B)/sutri_pfu/placed.png $@

# A build whose name is not its grade's and derivative's gives its own.
IMAGE_SUFFIX ?= $(GRADE_SUFFIX)
doc/images/sutri_pfu$(IMAGE_SUFFIX)_final.png: $(B)/sutri_pfu/stamp/final.sha flow/sutri_pfu/image.tcl | $(B)/sutri_pfu/final.odb
	LEVEL=sutri_pfu STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  flow/sutri_pfu/image.tcl > $(B)/sutri_pfu/logs/image_final.log 2>&1 || { tail -20 $(B)/sutri_pfu/logs/image_final.log; exit 1; }
	cp $(B)/sutri_pfu/final.png $@

.PHONY: top top-cts top-groute top-droute top-final
top: $(B)/sutri_pfu/detail.odb doc/images/sutri_pfu_placed.png
top-cts: $(B)/sutri_pfu/cts.odb
top-groute: $(B)/sutri_pfu/groute.odb
top-droute: $(B)/sutri_pfu/droute.odb
top-final: $(B)/sutri_pfu/final.odb $(B)/sutri_pfu/final.gds

# Views and hand-off constraints of the top. Each run reads the partitions'
# views of its own corner.
TOP_MODEL_VIEWS := $(if $(PARTITION_VIEWS),$(TOP_VIEWS), \
    $(foreach level,sutri_bank sutri_cover,$(B)/$(level)/views/$(level).lef $(VIEW_CORNERS:%=$(B)/$(level)/views/$(level)_%.lib)))
$(eval $(call view_rules,sutri_pfu,$(TOP_COMMON) $(TOP_MODEL_VIEWS)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,sutri_pfu,$(mode),$(TOP_COMMON) $(TOP_MODEL_VIEWS))))

# Views and hand-off constraints of a changed top in its own folder ($(1)),
# each corner in a run of its own, as for the top itself
define top_variant_view_rules
$(1)/views/sutri_pfu_%.lib: $(1)/final.odb flow/lib/views.tcl $$(TOP_COMMON) $$(TOP_MODEL_VIEWS)
	@mkdir -p $(1)/views $(1)/logs
	LEVEL=sutri_pfu BUILD_DIR=$(1) CORNER=$$* VIEW_STAGE=final $$(addprefix CONSTRAINTS=,$$(CONSTRAINTS_$(1))) \
	  $$(LAYOUT) flow/lib/views.tcl \
	  > $(1)/logs/views_$$*.log 2>&1 || { tail -30 $(1)/logs/views_$$*.log; exit 1; }

$(1)/views/sutri_pfu.lef: $(1)/views/sutri_pfu_SS.lib
endef

define top_variant_handoff_rules
$(1)/handoff/sutri_pfu_$(2)_%.sdc: flow/lib/handoff_sdc.tcl constraints/sutri_pfu_$(2).sdc constraints/sutri_pfu_ports.sdc \
    /opt/signoff/sdc.tcl $(1)/final.odb $$(TOP_COMMON) $$(TOP_MODEL_VIEWS)
	@mkdir -p $(1)/logs
	LEVEL=sutri_pfu BUILD_DIR=$(1) MODE=$(2) CORNER=$$* $$(LAYOUT) flow/lib/handoff_sdc.tcl \
	  > $(1)/logs/handoff_$(2)_$$*.log 2>&1 || { tail -20 $(1)/logs/handoff_$(2)_$$*.log; exit 1; }

$(1)/handoff/sutri_pfu_$(2)_%.check: $(1)/handoff/sutri_pfu_$(2)_%.sdc scripts/check_handoff_sdc.tcl
	LEVEL=sutri_pfu BUILD_DIR=$(1) MODE=$(2) CORNER=$$* SDC=constraints/sutri_pfu_$(2).sdc OUT=$$(@:.check=.original) \
	  $$(LAYOUT) scripts/check_handoff_sdc.tcl > $(1)/logs/handoff_check_$(2)_$$*.log 2>&1 \
	  || { tail -20 $(1)/logs/handoff_check_$(2)_$$*.log; exit 1; }
	LEVEL=sutri_pfu BUILD_DIR=$(1) MODE=$(2) CORNER=$$* SDC=$$< BASE=$$(@:.check=.original) OUT=$$(@:.check=.resolved) \
	  $$(LAYOUT) scripts/check_handoff_sdc.tcl >> $(1)/logs/handoff_check_$(2)_$$*.log 2>&1 \
	  || { grep -E "^(port slack|FAIL)|Error" $(1)/logs/handoff_check_$(2)_$$*.log; exit 1; }
	grep "^port slack" $(1)/logs/handoff_check_$(2)_$$*.log > $$@
endef

# The top's GDS takes the partitions' own GDS ahead of the kit's cells. A
# changed top in its own folder ($(1)) is streamed the same way.
define top_gds_rule
$(1)/final.gds: $(1)/final.def flow/lib/gds.py $$(B)/sutri_bank/final.gds $$(B)/sutri_cover/final.gds
	klayout -zz -rd design=sutri_pfu -rd def_file=$$< -rd out_file=$$@ \
	  -rd tech_file=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$$(GDS_LEF) $$(B)/sutri_bank/views/sutri_bank.lef $$(B)/sutri_cover/views/sutri_cover.lef" \
	  -rd cell_gds="$$(B)/sutri_bank/final.gds $$(B)/sutri_cover/final.gds $$(GDS_CELLS)" -rd allow_empty='fakeregfile_.*' \
	  -rd blocks="sutri_bank sutri_cover" -r flow/lib/gds.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@grep "^gds:" $(1)/logs/gds.log
endef
$(eval $(call top_gds_rule,$(B)/sutri_pfu))

# flat timing of the assembled top, one mode and corner a session; release
# 1.1 times the ECO's top with FLAT and TOP_DIR set
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT ?= $(B)/flat
TOP_DIR ?= $(B)/sutri_pfu
FLAT_FINALS := $(foreach level,sutri_bank sutri_cover,$(B)/$(level)/final.v $(B)/$(level)/final.spef) \
               $(TOP_DIR)/final.v $(TOP_DIR)/final.spef

$(FLAT)/%.ports: scripts/flat_timing.tcl $(FLAT_FINALS)
	@mkdir -p $(@D)
	level=$$(echo $* | cut -d_ -f1-2); mode=$$(echo $* | cut -d_ -f3); corner=$$(echo $* | cut -d_ -f4); \
	FLAT_DIR=$(FLAT) ROLE=partition LEVEL=$$level MODE=$$mode CORNER=$$corner $(LAYOUT) scripts/flat_timing.tcl \
	  > $(FLAT)/$*.log 2>&1 || { tail -20 $(FLAT)/$*.log; exit 1; }

FLAT_PORTS := $(foreach level,sutri_bank sutri_cover,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(level)_$(mode)_$(corner).ports)))

.PHONY: flat-timing
flat-timing: $(FLAT_PORTS)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_DIR=$(FLAT) TOP_DIR=$(TOP_DIR) MODE=$$mode CORNER=$$corner $(LAYOUT) scripts/flat_timing.tcl \
	    > $(FLAT)/$${mode}_$${corner}.log 2>&1 || status=1; \
	  cat $(FLAT)/$${mode}_$${corner}.summary 2>/dev/null || { tail -5 $(FLAT)/$${mode}_$${corner}.log; status=1; }; \
	done; done; \
	cat $(FLAT)/*.summary > $(FLAT)/summary.txt; exit $$status
