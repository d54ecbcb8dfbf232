# Release 2.1: register file clock gating on release 1.3's function

GATING := $(B)/gating
GATING_PATCHES := $(sort $(wildcard eco/gating/*.patch))

# release 1.3's patched copy, then the gating patches on top
$(GATING)/stamp/src.sha: $(METAL)/src/applied.txt FORCE
	$(call stamp,cat $(METAL)/src/applied.txt $(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES) $(GATING_PATCHES))

$(GATING)/src/applied.txt: $(GATING)/stamp/src.sha
	rm -rf $(GATING)/src && mkdir -p $(GATING)/src
	cp -r $(METAL)/src/rtl $(METAL)/src/tb $(METAL)/src/model $(GATING)/src/
	for patch in $(GATING_PATCHES); do \
	  patch -d $(GATING)/src -p1 --no-backup-if-mismatch < $$patch > /dev/null || { echo "FAIL gating: $$patch does not apply"; exit 1; }; \
	  echo $$patch >> $@.tmp; \
	done
	test -s $@.tmp || { echo "FAIL gating: no patch in eco/gating"; exit 1; }
	mv $@.tmp $@

.PHONY: gating-src
gating-src: $(GATING)/src/applied.txt
