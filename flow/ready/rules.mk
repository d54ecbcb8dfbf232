# Ready pins held low by their resets, and the scan controls' multicycle by
# capturing clock: the patches of eco/ready/ on a release's patched copy.
# Release 1.4 makes the change on release 1.3's changed top by rewiring
# spares (READY_BASE=metal), and release 2.2 lays release 2.1's top out
# again from its own copy (READY_BASE=gating).

READY := $(B)/ready
READY_PATCHES := $(sort $(wildcard eco/ready/*.patch))
READY_BASE ?= metal
READY_SRC := $(B)/$(READY_BASE)/src

$(READY)/stamp/src.sha: $(READY_SRC)/applied.txt FORCE
	$(call stamp,cat $(READY_SRC)/applied.txt $(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES) $(GATING_PATCHES) \
	  $(READY_PATCHES) constraints/*.sdc)

# The constraints are copied whole, so that the patch finds its file, but
# only the top's flow constraints change, and they still source the
# unchanged files from constraints/.
$(READY)/src/applied.txt: $(READY)/stamp/src.sha
	rm -rf $(READY)/src && mkdir -p $(READY)/src
	cp -r $(READY_SRC)/rtl $(READY_SRC)/tb $(READY_SRC)/model constraints $(READY)/src/
	for patch in $(READY_PATCHES); do \
	  patch -d $(READY)/src -p1 --no-backup-if-mismatch < $$patch > /dev/null || { echo "FAIL ready: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $@.tmp; \
	done
	test -s $@.tmp || { echo "FAIL ready: no patch in eco/ready"; exit 1; }
	mv $@.tmp $@

.PHONY: ready-src
ready-src: $(READY)/src/applied.txt

# Release 1.4: the gates on free spares of release 1.3's changed top, which
# is kept wire for wire outside the nets that they touch. The change's own
# steps read the patched constraints.
CONSTRAINTS_$(READY) := $(READY)/src/constraints
READY_LAYERS ?= M2-M5

$(eval $(call changed_top_synth_rule,$(READY),$(CONSTRAINTS_$(READY))/sutri_pfu.sdc))

$(READY)/patch/edits.tcl: $(METAL)/final.odb $(READY)/src/applied.txt flow/ready/gates.tcl flow/metal/timing.tcl $(TOP_COMMON)
	@mkdir -p $(READY)/logs
	LEVEL=sutri_pfu BUILD_DIR=$(METAL) METAL_DIR=$(READY) CONSTRAINTS=$(CONSTRAINTS_$(READY)) \
	  $(LAYOUT) flow/ready/gates.tcl > $(READY)/logs/gates.log 2>&1 || { tail -20 $(READY)/logs/gates.log; exit 1; }
	@grep "^ready:" $(READY)/logs/gates.log

$(READY)/nets.txt: $(READY)/patch/edits.tcl ;

$(READY)/patched.odb: $(READY)/patch/edits.tcl flow/metal/patch.tcl flow/metal/timing.tcl $(TOP_COMMON)
	LEVEL=sutri_pfu BUILD_DIR=$(METAL) METAL_DIR=$(READY) CONSTRAINTS=$(CONSTRAINTS_$(READY)) \
	  $(LAYOUT) flow/metal/patch.tcl > $(READY)/logs/patch.log 2>&1 || { tail -30 $(READY)/logs/patch.log; exit 1; }
	@grep "^metal:" $(READY)/logs/patch.log

$(READY)/patched.def $(READY)/patched.v: $(READY)/patched.odb ;

$(eval $(call metal_change_rules,$(READY),$(METAL)/final.def,$(READY_LAYERS)))

.PHONY: ready flat-timing-ready checks-ready
ready: $(READY)/synth/sutri_pfu.v $(READY)/final.odb $(READY)/final.gds

flat-timing-ready: $(READY)/final.odb
	$(MAKE) flat-timing FLAT=$(B)/flat_ready TOP_DIR=$(READY)

checks-ready: $(READY)/final.odb
	$(MAKE) checks check-test-inputs CONSTRAINTS=$(CONSTRAINTS_$(READY)) CHECKS=$(B)/checks_ready CHECK_RTL=$(READY)/src/rtl TOP_NETLIST=$(READY)/final.v \
	  TOP_DEF=$(READY)/final.def CHANNEL_DATABASE=$(READY)/final.odb TOP_REPORT=$(B)/signoff/sutri_pfu_1100_ready/report.json
