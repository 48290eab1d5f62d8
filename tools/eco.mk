# Release 2.2: the metal-only ECO on release 2.1's final layout

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCH = eco/saturation_irq.patch
ECO_RTL_FILES = $(patsubst build/eco/src/%,$(ECO_SRC)/%,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

.PHONY: eco_src eco_synth

$(STAMPS)/eco_src.sha256: FORCE
	$(call stamp_recipe,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv),)

# Patched copy of release 2.1's sources
eco_src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(STAMPS)/eco_src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence check
eco_synth: eco_src
	$(MAKE) --no-print-directory synth SYNTH_BUILD=$(ECO_SYNTH) STAMPS=$(ECO_STAMPS) RTL_FILES="$(ECO_RTL_FILES)"
