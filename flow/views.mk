# Hand-off views

# Base revision
VIEWS_ODB ?= $(FINAL)/6_final.odb
VIEWS_GDS ?= $(FINAL)/6_final.gds
VIEWS_PARASITICS ?= extract

# ECO revision, as eco/eco.mk routes it
VIEWS_ECO_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_ECO_GDS ?= $(ECO_RESULTS)/6_final.gds

# Port revision, as eco/eco.mk routes it
VIEWS_PORT_ODB ?= $(PORT_RESULTS)/6_final.odb
VIEWS_PORT_GDS ?= $(PORT_RESULTS)/6_final.gds

WRITE_VIEWS = FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) scripts/write_views.sh \
	--parasitics $(VIEWS_PARASITICS) --threads $(NUM_CORES)

.PHONY: views views-base views-eco views-port

views: views-base views-eco views-port

views-base: gds
	$(WRITE_VIEWS) --odb $(VIEWS_ODB) --gds $(VIEWS_GDS) --out $(WORK_HOME)/views

views-eco: eco-gds
	$(WRITE_VIEWS) --odb $(VIEWS_ECO_ODB) --gds $(VIEWS_ECO_GDS) --out $(ECO_HOME)/views

views-port: port-gds
	$(WRITE_VIEWS) --odb $(VIEWS_PORT_ODB) --gds $(VIEWS_PORT_GDS) --out $(PORT_HOME)/views
