# UNIT PICTURE
# Standard cells coloured by the unit in their instance path, SRAM macros as
# labelled outlines.
UNITS_ODB ?= $(FINAL_ODB)
UNITS_PNG ?= $(WORK_HOME)/units.png

.PHONY: layout-png-units

layout-png-units:
	mkdir -p $(dir $(UNITS_PNG))
	openroad -python -no_init -no_splash -exit scripts/unit_png.py -- $(UNITS_ODB) $(UNITS_PNG)
