# Release 1.1: the functional ECO on the routed 1.0 top

ECO := $(B)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv rtl/macro_models/*.v tb/* model/*.sv)

# patched copy of the frozen RTL, bench and reference model
$(ECO)/stamp/src.sha: FORCE
	$(call stamp,cat $(ECO_SOURCES) $(ECO_PATCHES))

$(ECO)/src/applied.txt: $(ECO)/stamp/src.sha
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl tb model $(ECO)/src/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$patch > /dev/null || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $@.tmp; \
	done
	mv $@.tmp $@

.PHONY: eco-src
eco-src: $(ECO)/src/applied.txt

# the patched top, synthesized as the 1.0 top was
ECO_RTL := $(patsubst rtl/%,$(ECO)/src/rtl/%,$(RTL_sutri_pfu))

# The bench's patch alone leaves the patched RTL as it is, and with it the
# synthesis and everything after it.
$(ECO)/stamp/rtl.sha: $(ECO)/src/applied.txt FORCE
	$(call stamp,cat $(ECO_RTL))

$(ECO)/synth/sutri_pfu.v: $(ECO)/stamp/rtl.sha $(B)/sutri_pfu/stamp/synth.sha $(TOP_BOXES)
	@mkdir -p $(ECO)/logs
	THREADS=$(THREADS) $(SYNTHESIZE) sutri_pfu constraints/sutri_pfu.sdc $(ECO)/synth.tmp \
	  $(ECO_RTL) $(TOP_BOXES) > $(ECO)/logs/synth.log 2>&1 \
	  || { tail -30 $(ECO)/logs/synth.log; exit 1; }
	rm -rf $(ECO)/synth && mv $(ECO)/synth.tmp $(ECO)/synth
	@grep -E "^(cells|registers)" $(ECO)/synth/results.txt

# edits that bring the routed 1.0 netlist to the patched function
ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
            asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef) \
            $(B)/sutri_bank/views/sutri_bank.lef $(B)/sutri_cover/views/sutri_cover.lef
ECO_LIBERTY := $(foreach group,INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120, \
               $(foreach vt,LVT SLVT RVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %s,$(vt),$(group)).lib.gz))

$(ECO)/patch/edits.tcl: $(ECO)/synth/sutri_pfu.v $(B)/sutri_pfu/final.odb flow/eco/cone_patch.py
	@mkdir -p $(@D)
	python3 flow/eco/cone_patch.py $(ECO)/synth/sutri_pfu.v $(B)/sutri_pfu/final.v $(B)/sutri_pfu/final.def \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --tcl $@.tmp --summary $(ECO)/patch/summary.txt \
	  --removed $(ECO)/patch/removed.txt
	mv $@.tmp $@
	@head -7 $(ECO)/patch/summary.txt

# the ECO stage on the routed 1.0 top
$(ECO)/final.odb: $(ECO)/patch/edits.tcl flow/eco/patch.tcl $(TOP_COMMON) flow/lib/report.tcl flow/lib/clocks.tcl
	@mkdir -p $(ECO)/logs
	@start=$$(date +%s); \
	LEVEL=sutri_pfu STAGE=eco $(LAYOUT) flow/eco/patch.tcl > $(ECO)/logs/patch.log 2>&1 \
	  || { tail -40 $(ECO)/logs/patch.log; exit 1; }; \
	echo "patch $$(( $$(date +%s) - start )) s" >> $(ECO)/logs/times.txt
	@grep "^eco:" $(ECO)/logs/patch.log

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

$(eval $(call top_gds_rule,$(ECO)))

.PHONY: eco eco-synth eco-edits
eco-synth: $(ECO)/synth/sutri_pfu.v
eco-edits: $(ECO)/patch/edits.tcl
eco: $(ECO)/final.odb $(ECO)/final.gds

# flat timing and own checks of release 1.1, on the ECO's top
.PHONY: flat-timing-eco checks-eco
flat-timing-eco: $(ECO)/final.odb
	$(MAKE) flat-timing FLAT=$(B)/flat_eco TOP_DIR=$(ECO)

checks-eco: $(ECO)/final.odb
	$(MAKE) checks CHECKS=$(B)/checks_eco CHECK_RTL=$(ECO)/src/rtl TOP_NETLIST=$(ECO)/final.v \
	  TOP_DEF=$(ECO)/final.def CHANNEL_DATABASE=$(ECO)/final.odb TOP_REPORT=$(B)/signoff/sutri_pfu_eco/report.json

# views and hand-off constraints of the ECO's top, as for the 1.0 top
$(foreach mode,$(HANDOFF_MODES),$(eval $(call top_variant_handoff_rules,$(ECO),$(mode))))
$(eval $(call top_variant_view_rules,$(ECO)))
