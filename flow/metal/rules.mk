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

# the changed top, synthesized as the base top was
METAL_RTL = $(foreach file,$(RTL_sutri_pfu),$(METAL)/src/rtl/$(notdir $(file)))

$(METAL)/stamp/rtl.sha: $(METAL)/src/applied.txt FORCE
	$(call stamp,cat $(METAL_RTL))

$(METAL)/synth/sutri_pfu.v: $(METAL)/stamp/rtl.sha $(B)/sutri_pfu/stamp/synth.sha $(TOP_BOXES)
	@mkdir -p $(METAL)/logs
	THREADS=$(THREADS) $(SYNTHESIZE) sutri_pfu constraints/sutri_pfu.sdc $(METAL)/synth.tmp \
	  $(METAL_RTL) $(TOP_BOXES) > $(METAL)/logs/synth.log 2>&1 \
	  || { tail -30 $(METAL)/logs/synth.log; exit 1; }
	rm -rf $(METAL)/synth && mv $(METAL)/synth.tmp $(METAL)/synth
	@grep -E "^(cells|registers)" $(METAL)/synth/results.txt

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
METAL_BASE := $(B)/sutri_pfu/final.def
METAL_PATCHED := $(METAL)/patched.def
METAL_LIST := $(METAL)/nets.txt
METAL_ROUTE := $(METAL)/route

$(METAL)/final.def: $(METAL_PATCHED) $(METAL_LIST) flow/metal/held_wires.py flow/metal/route.tcl \
    flow/metal/wire_changes.py $(TOP_COMMON)
	@mkdir -p $(METAL_ROUTE)
	@start=$$(date +%s); \
	LEVEL=sutri_pfu METAL_DEF=$(METAL_PATCHED) METAL_NETS=$(METAL_LIST) METAL_LAYERS=$(METAL_LAYERS) \
	  METAL_BASE=$(METAL_BASE) METAL_OUT=$(METAL_ROUTE)/routed.def METAL_REPORTS=$(METAL_ROUTE) \
	  $(LAYOUT) flow/metal/route.tcl > $(METAL_ROUTE)/route.log 2>&1 \
	  || { tail -30 $(METAL_ROUTE)/route.log; exit 1; }; \
	echo "route $$(( $$(date +%s) - start )) s" >> $(METAL)/logs/times.txt
	@grep -E "^(metal|router violations|held wires)" $(METAL_ROUTE)/route.log
	python3 flow/metal/wire_changes.py $(METAL_BASE) $(METAL_ROUTE)/routed.def \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --nets $(METAL_LIST) \
	  --top-layer $(lastword $(subst -, ,$(METAL_LAYERS))) > $(METAL_ROUTE)/wire_changes.txt \
	  || { cat $(METAL_ROUTE)/wire_changes.txt; exit 1; }
	@grep -v " no " $(METAL_ROUTE)/wire_changes.txt
	mv $(METAL_ROUTE)/routed.def $@

.PHONY: metal-route
metal-route: $(METAL)/final.def

# database, netlist, parasitics and timing of the changed top
$(METAL)/final.odb: $(METAL)/final.def flow/metal/final.tcl flow/metal/timing.tcl $(TOP_COMMON) flow/lib/report.tcl flow/lib/clocks.tcl
	@start=$$(date +%s); \
	LEVEL=sutri_pfu BUILD_DIR=$(METAL) $(LAYOUT) flow/metal/final.tcl > $(METAL)/logs/final.log 2>&1 \
	  || { tail -30 $(METAL)/logs/final.log; exit 1; }; \
	echo "final $$(( $$(date +%s) - start )) s" >> $(METAL)/logs/times.txt
	@grep -E "^(setup_wns_ps|hold_wns_ps)" $(METAL)/reports/final.txt
	@grep "^metal: extracted slack" $(METAL)/logs/final.log

$(METAL)/final.v $(METAL)/final.spef: $(METAL)/final.odb ;

$(eval $(call top_gds_rule,$(METAL)))

# views and hand-off constraints of the changed top
$(foreach mode,$(HANDOFF_MODES),$(eval $(call top_variant_handoff_rules,$(METAL),$(mode))))
$(eval $(call top_variant_view_rules,$(METAL)))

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
