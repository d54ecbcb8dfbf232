# Release 1.3: the metal-only change on the spared base of the 1.1 GHz grade

METAL := $(B)/metal
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

# release 1.1's patched copy, then the change's own patches on top
$(METAL)/stamp/src.sha: $(ECO)/src/applied.txt FORCE
	$(call stamp,cat $(ECO)/src/applied.txt $(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES))

$(METAL)/src/applied.txt: $(METAL)/stamp/src.sha
	rm -rf $(METAL)/src && mkdir -p $(METAL)/src
	cp -r $(ECO)/src/rtl $(ECO)/src/tb $(ECO)/src/model $(METAL)/src/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL)/src -p1 --no-backup-if-mismatch < $$patch > /dev/null || { echo "FAIL metal: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $@.tmp; \
	done
	test -s $@.tmp || { echo "FAIL metal: no patch in eco/metal"; exit 1; }
	mv $@.tmp $@

.PHONY: metal-src
metal-src: $(METAL)/src/applied.txt

# A changed top, synthesized as the base top was: $(1) is its folder, with
# the patched copy in src/, and $(2) its flow constraints.
define changed_top_synth_rule
$(1)/stamp/rtl.sha: $(1)/src/applied.txt FORCE
	$$(call stamp,cat $$(foreach file,$$(RTL_sutri_pfu),$(1)/src/rtl/$$(notdir $$(file))) $(filter-out constraints/%,$(2)))

$(1)/synth/sutri_pfu.v: $(1)/stamp/rtl.sha $$(B)/sutri_pfu/stamp/synth.sha $$(TOP_BOXES)
	@mkdir -p $(1)/logs
	THREADS=$$(THREADS) $$(SYNTHESIZE) sutri_pfu $(2) $(1)/synth.tmp \
	  $$(foreach file,$$(RTL_sutri_pfu),$(1)/src/rtl/$$(notdir $$(file))) $$(TOP_BOXES) > $(1)/logs/synth.log 2>&1 \
	  || { tail -30 $(1)/logs/synth.log; exit 1; }
	rm -rf $(1)/synth && mv $(1)/synth.tmp $(1)/synth
	@grep -E "^(cells|registers)" $(1)/synth/results.txt
endef
$(eval $(call changed_top_synth_rule,$(METAL),constraints/sutri_pfu.sdc))

.PHONY: metal-synth
metal-synth: $(METAL)/synth/sutri_pfu.v

# The patched cones on free spares of the routed base: the edits, the nets
# that they touch and the change's summary
$(METAL)/patch/edits.tcl: $(METAL)/synth/sutri_pfu.v $(B)/sutri_pfu/final.odb flow/metal/spare_patch.py flow/eco/cone_patch.py
	@mkdir -p $(@D) $(METAL)/logs
	python3 flow/metal/spare_patch.py $(METAL)/synth/sutri_pfu.v $(B)/sutri_pfu/final.v $(B)/sutri_pfu/final.def \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --top-layer $(lastword $(subst -, ,$(METAL_LAYERS))) \
	  --tcl $@.tmp --nets $(METAL)/nets.txt --summary $(@D)/summary.txt \
	  > $(METAL)/logs/spare_patch.log 2>&1 || { tail -20 $(METAL)/logs/spare_patch.log; exit 1; }
	mv $@.tmp $@
	@grep -E "^spare_patch: (changed|fix|verify)" $(METAL)/logs/spare_patch.log

$(METAL)/nets.txt: $(METAL)/patch/edits.tcl ;

# the edits on the routed base, its wires untouched
$(METAL)/patched.odb: $(METAL)/patch/edits.tcl flow/metal/patch.tcl flow/metal/timing.tcl $(TOP_COMMON)
	LEVEL=sutri_pfu METAL_DIR=$(METAL) $(LAYOUT) flow/metal/patch.tcl > $(METAL)/logs/patch.log 2>&1 \
	  || { tail -30 $(METAL)/logs/patch.log; exit 1; }
	@grep "^metal:" $(METAL)/logs/patch.log

$(METAL)/patched.def $(METAL)/patched.v: $(METAL)/patched.odb ;

.PHONY: metal-edits metal-patch
metal-edits: $(METAL)/patch/edits.tcl
metal-patch: $(METAL)/patched.odb

# The changed nets are routed with every other wire held as it was, on the
# layers that METAL_LAYERS names, and their wiring is spliced into the
# patched DEF. The check then lists the layers and nets that changed. The
# range reaches M5, because the base routes the nets that give up a pin to
# a spare's output partly on M4 and M5, and their branches to that pin come
# out there.
METAL_LAYERS ?= M2-M5

# Routing, database, GDS and views of a change: $(1) is its folder, with
# patched.def and nets.txt, $(2) the routed DEF that it changes and $(3)
# its layers.
define metal_change_rules
$(1)/final.def: $(1)/patched.def $(1)/nets.txt flow/metal/held_wires.py flow/metal/route.tcl \
    flow/metal/wire_changes.py $$(TOP_COMMON)
	@mkdir -p $(1)/route
	@start=$$$$(date +%s); \
	LEVEL=sutri_pfu METAL_DEF=$(1)/patched.def METAL_NETS=$(1)/nets.txt METAL_LAYERS=$(3) \
	  METAL_BASE=$(2) METAL_OUT=$(1)/route/routed.def METAL_REPORTS=$(1)/route \
	  $$(LAYOUT) flow/metal/route.tcl > $(1)/route/route.log 2>&1 \
	  || { tail -30 $(1)/route/route.log; exit 1; }; \
	echo "route $$$$(( $$$$(date +%s) - start )) s" >> $(1)/logs/times.txt
	@grep -E "^(metal|router violations|held wires)" $(1)/route/route.log
	python3 flow/metal/wire_changes.py $(2) $(1)/route/routed.def \
	  --tech-lef $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --nets $(1)/nets.txt \
	  --top-layer $(lastword $(subst -, ,$(3))) > $(1)/route/wire_changes.txt \
	  || { cat $(1)/route/wire_changes.txt; exit 1; }
	@grep -v " no " $(1)/route/wire_changes.txt
	mv $(1)/route/routed.def $$@

# database, netlist, parasitics and timing of the changed top
$(1)/final.odb: $(1)/final.def flow/metal/final.tcl flow/metal/timing.tcl $$(TOP_COMMON) flow/lib/report.tcl flow/lib/clocks.tcl
	@start=$$$$(date +%s); \
	LEVEL=sutri_pfu BUILD_DIR=$(1) $$(addprefix CONSTRAINTS=,$$(CONSTRAINTS_$(1))) \
	  $$(LAYOUT) flow/metal/final.tcl > $(1)/logs/final.log 2>&1 \
	  || { tail -30 $(1)/logs/final.log; exit 1; }; \
	echo "final $$$$(( $$$$(date +%s) - start )) s" >> $(1)/logs/times.txt
	@grep -E "^(setup_wns_ps|hold_wns_ps)" $(1)/reports/final.txt
	@grep "^metal: extracted slack" $(1)/logs/final.log

$(1)/final.v $(1)/final.spef: $(1)/final.odb ;

$$(eval $$(call top_gds_rule,$(1)))

# views and hand-off constraints of the changed top
$$(foreach mode,$$(HANDOFF_MODES),$$(eval $$(call top_variant_handoff_rules,$(1),$$(mode))))
$$(eval $$(call top_variant_view_rules,$(1)))
endef
$(eval $(call metal_change_rules,$(METAL),$(B)/sutri_pfu/final.def,$(METAL_LAYERS)))

.PHONY: metal-route
metal-route: $(METAL)/final.def

.PHONY: metal flat-timing-metal checks-metal
metal: $(METAL)/final.odb $(METAL)/final.gds

# flat timing and own checks of release 1.3, on the changed top
flat-timing-metal: $(METAL)/final.odb
	$(MAKE) flat-timing FLAT=$(B)/flat_metal TOP_DIR=$(METAL)

checks-metal: $(METAL)/final.odb
	$(MAKE) checks CHECKS=$(B)/checks_metal CHECK_RTL=$(METAL)/src/rtl TOP_NETLIST=$(METAL)/final.v \
	  TOP_DEF=$(METAL)/final.def CHANNEL_DATABASE=$(METAL)/final.odb TOP_REPORT=$(B)/signoff/sutri_pfu_1100_metal/report.json

# Spares of every level by kind, the map of the top's clusters with those
# that the change uses, and the picture of the changed top with its spares
SPARE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
              asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef) \
              $(B)/sutri_bank/views/sutri_bank.lef $(B)/sutri_cover/views/sutri_cover.lef

.PHONY: spare-map
spare-map: $(METAL)/final.def
	@mkdir -p $(B)/spares
	python3 scripts/spare_map.py sutri_bank=$(B)/sutri_bank/final.def sutri_cover=$(B)/sutri_cover/final.def \
	  sutri_pfu=$(B)/sutri_pfu/final.def sutri_pfu_metal=$(METAL)/final.def --lef $(SPARE_LEFS) \
	  --map $(B)/spares/map.csv --png doc/images/sutri_pfu$(GRADE_SUFFIX)_spares.png sutri_pfu_metal \
	  | tee $(B)/spares/summary.txt
