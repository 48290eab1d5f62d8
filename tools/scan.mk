# Scan shift in Poppy

# Run the bench in four states with the kit's models, from an unknown start
# The script appends its file list after -f, and the chain probes are included from SCAN_BUILD.
SCAN_MODELS = $(XPROP_MODELS)
SCAN_ARGS ?=
SCAN_SIMULATOR = $(POPPY) sim --top scan_tb --seed 1 -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -I$(SCAN_BUILD) $(SCAN_ARGS) -f
