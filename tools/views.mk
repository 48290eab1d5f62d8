# Hand-off views and their checks

VIEWS = $(LAYOUT_BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_CHECKS = $(LAYOUT_BUILD)/view_checks
COMMITTED_VIEWS = views
OPENROAD ?= openroad

# Capacitance unit of each corner's parasitics, in pF
# The kit's extraction rules are nominal only. Sign-off times the slow corner on 1.12 and the fast one
# on 0.88 times their capacitance, couplings included, with the same resistance, and so do the views.
slow_CAP_PF = 1.12
typ_CAP_PF = 1
fast_CAP_PF = 0.88

# Liberty of each corner, cells first
# The platform's typical list holds the cells alone, so the SRAMs' typical views are added here.
slow_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(VIEW_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
typ_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(VIEW_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
fast_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(VIEW_SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

.PHONY: views views_check lef_check netlist_check liberty_check spef_check commit_views

# GDS, DEF, abstract LEF, netlist with supplies, SDC of each mode, Liberty and SPEF at each corner
# The parasitics are extracted by OpenROAD from the DEF, with the kit's rules and the technology LEF's
# via resistances, as sign-off's timing extracts them. laypnr's extract_parasitics with the same rules
# gave 3% more net capacitance (7% on the median net), and the flow's 6_final.spef also has the vias
# of setRC.tcl, so neither is used. Each timing model comes from generate_abstract with its corner
# alone loaded, since with two the fast model takes the slow clock-to-output delays, and from
# constraints without set_driving_cell, which write_timing_model would count into every arc. The
# committed views lose the writer's stamp on their first line, because only tools/ names the tools.
views: final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	STAGE_DEF=$(RESULTS)/6_final.def SPEF=$(VIEWS)/nominal.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/extract_views.tcl > $(VIEWS)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS)/extract.log; exit 1; }
	python3 scripts/corner_spef.py $(VIEWS)/nominal.spef --summary $(VIEWS)/radome_ical_parasitics.txt \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $($(corner)_CAP_PF) $(VIEWS)/radome_ical_$(corner).spef)
	rm $(VIEWS)/nominal.spef
	$(foreach mode,$(VIEW_MODES),MODE=$(mode) VIEWS=$(VIEWS) STAGE_DB=$(RESULTS)/6_final.odb \
	  SLOW_SPEF=$(VIEWS)/radome_ical_slow.spef FAST_SPEF=$(VIEWS)/radome_ical_fast.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(CURDIR) \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/write_views.tcl > $(VIEWS)/write_$(mode).log 2>&1 \
	  || { tail -20 $(VIEWS)/write_$(mode).log; exit 1; };)
	$(foreach corner,$(VIEW_CORNERS),ln -sf 6_final.odb $(RESULTS)/6_views_$(corner).odb && \
	  ln -sf $(VIEWS)/radome_ical_$(corner).spef $(RESULTS)/6_views_$(corner).spef && \
	  grep -v '^set_driving_cell' $(VIEWS)/radome_ical_func.sdc > $(RESULTS)/6_views_$(corner).sdc && \
	  $(ORFS) do-generate_abstract CORNERS=$(corner) ABSTRACT_SOURCE=6_views_$(corner) \
	  TYP_LIB_FILES="$(typ_LIBS)" > $(VIEWS)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(VIEWS)/abstract_$(corner).log; exit 1; }; \
	  mv $(RESULTS)/radome_ical_$(corner).lib $(VIEWS)/ && \
	  grep "^read_liberty -corner $(corner) " $(VIEWS)/abstract_$(corner).log && \
	  grep "^read_spef .*6_views_$(corner).spef" $(VIEWS)/abstract_$(corner).log || exit 1;)
	mv $(RESULTS)/radome_ical.lef $(VIEWS)/
	sed -i '1{/generated-by:/d}' $(VIEWS)/radome_ical.lef $(VIEWS)/radome_ical_*.lib $(VIEWS)/radome_ical_*.sdc
	cp $(LAYOUT_BUILD)/final/radome_ical.gds $(LAYOUT_BUILD)/final/radome_ical.def $(VIEWS)/
	ls -l $(VIEWS)

# Checks of the views
views_check: lef_check netlist_check liberty_check spef_check

lef_check:
	python3 scripts/check_lef.py $(VIEWS)/radome_ical.lef --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef

netlist_check:
	python3 scripts/check_netlist.py $(VIEWS)/radome_ical.v --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(VIEW_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) --def $(VIEWS)/radome_ical.def

# Each corner's parasitics: its capacitance unit, the same wires as the other corners, every loaded net
spef_check:
	python3 scripts/check_spef.py --def $(VIEWS)/radome_ical.def --summary $(VIEWS)/radome_ical_parasitics.txt \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $($(corner)_CAP_PF) $(VIEWS)/radome_ical_$(corner).spef)

# Block timing models against the flat layout, one corner a session
liberty_check:
	rm -rf $(VIEW_CHECKS)
	mkdir -p $(VIEW_CHECKS)
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) LIBS="$($(corner)_LIBS)" \
	  STAGE_DB=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/radome_ical_$(corner).spef \
	  SDC=$(RESULTS)/6_views_$(corner).sdc OUT=$(VIEW_CHECKS)/flat_$(corner).tsv \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/check_liberty.tcl > $(VIEW_CHECKS)/flat_$(corner).log 2>&1 \
	  || { tail -20 $(VIEW_CHECKS)/flat_$(corner).log; exit 1; }; \
	  grep "^liberty check: $(corner) flat timing" $(VIEW_CHECKS)/flat_$(corner).log || exit 1;)
	python3 scripts/check_liberty.py $(foreach corner,$(VIEW_CORNERS), \
	  --corner $(corner) $(VIEWS)/radome_ical_$(corner).lib $(VIEW_CHECKS)/flat_$(corner).tsv \
	  $(RESULTS)/6_views_$(corner).sdc)

# Small views into the repository, as built
commit_views: stage_table
	cp $(VIEWS)/radome_ical.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/radome_ical_$(corner).lib) \
	  $(foreach mode,$(VIEW_MODES),$(VIEWS)/radome_ical_$(mode).sdc) $(VIEWS)/radome_ical_parasitics.txt \
	  $(COMMITTED_VIEWS)/
	cp $(LAYOUT_BUILD)/timing/stage_table.txt $(COMMITTED_VIEWS)/
	ls -l $(COMMITTED_VIEWS)
