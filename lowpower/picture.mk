# ----------------------------------------------------------------------------
# picture.mk : pictures of the power release layout
# ----------------------------------------------------------------------------

.PHONY: lowpower-picture lowpower-clock-picture

ifndef LOWPOWER_SUBMAKE

LOWPOWER_FINAL_DEF = $(LOWPOWER_LAYOUT)/6_final.def

# The whole die with the macros, the M7 bands and the islands marked
lowpower-picture: lowpower-layout
	@mkdir -p $(LOWPOWER_LOGS)
	PICTURE_DEF=$(LOWPOWER_FINAL_DEF) PICTURE_PNG=$(LOWPOWER_LAYOUT)/picture.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit r14/island_picture.tcl > $(LOWPOWER_LOGS)/island_picture.log 2>&1 \
	  || { tail -20 $(LOWPOWER_LOGS)/island_picture.log; exit 1; }
	$(PYTHON_EXE) r14/island_picture.py --def $(LOWPOWER_FINAL_DEF) --png $(LOWPOWER_LAYOUT)/picture.png \
	  --out doc/layout_lowpower.png

# The clock tree with the gates of release 2.1 in red and those of 2.0 in blue
lowpower-clock-picture: lowpower-layout
	$(PYTHON_EXE) lowpower/clock_picture.py --def $(LOWPOWER_FINAL_DEF) --lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) \
	  --title "sgpm release 2.1 clock tree, $(LOWPOWER_FINAL_DEF)" --out doc/clock_tree_lowpower.png

endif
