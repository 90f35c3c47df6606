# Layout pictures and the pin table

PICTURES_ODB ?= $(FINAL)/6_final.odb
PYTHON_EXE ?= $(PYTHON)
PINS_OUT ?= $(WORK_HOME)/pins.csv

.PHONY: pictures pin-table

# Units and congestion, drawn into doc/images
pictures: gds
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) scripts/unit_picture.py $(PICTURES_ODB) \
		doc/images/japura_eq_units.png --threads $(NUM_CORES)
	OPENROAD=$(OPENROAD) FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/congestion_picture.py $(PICTURES_ODB) \
		doc/images/japura_eq_congestion.png --threads $(NUM_CORES)

# Signal pins as CSV, and the same table in reStructuredText beside it
pin-table: gds
	$(OPENROAD) -no_init -no_splash -exit -threads 1 -python scripts/pin_table.py $(PICTURES_ODB) --out $(PINS_OUT)
	$(PYTHON) scripts/pin_table.py --rst $(PINS_OUT) --out $(WORK_HOME)/pins.rst

# Cells that each functional ECO adds, removes and moves, over its placement
.PHONY: eco-pictures
eco-pictures: eco-gds port-gds
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) scripts/eco_picture.py $(FINAL)/6_final.odb $(ECO_RESULTS)/6_final.odb \
		doc/images/japura_eq_eco_cells.png --title "ECO revision" --threads $(NUM_CORES)
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) scripts/eco_picture.py $(FINAL)/6_final.odb $(PORT_RESULTS)/6_final.odb \
		doc/images/japura_eq_port_cells.png --title "port revision" --threads $(NUM_CORES)
