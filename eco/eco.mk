# Functional ECOs on the routed base revision

# Each revision patches a copy of the frozen RTL, testbench and design file,
# resynthesizes it and patches the change into the repaired base database.
# Their sign-off configurations read these paths.

# Constant-modulus bound
ECO_HOME = build/eco
ECO_PATCHES = eco/bound.patch eco/bench.patch
ECO_CONFIG = signoff/japura_eq_eco.toml

# Register port without the stall
PORT_HOME = build/port
PORT_PATCHES = eco/port.patch eco/port_bench.patch
PORT_CONFIG = signoff/japura_eq_port.toml

# Registers of the patched module, compared by proof as well as by words
# The ECO revision's read-back of the bound shares rdata_hold[8..13] with
# the POOL low mark, and in run p25 the comparison by random words missed
# those six inputs, which sign-off's equiv check then found.
ECO_PROVE = u_regs.
PORT_PROVE = u_regs.

# Route only the nets that the patch took up (flow/route_session.tcl) when
# set to 1. Off for both revisions: in run p22a the router still visited
# the whole die at the speed and memory of a full route.
PORT_GUIDED_ONLY =

# Base database that both patches start from
ECO_BASE ?= build/flow/results/asap7/japura_eq/closed

# Targets of one revision
# Arguments: the targets' prefix, the variables' prefix and the revision's
# name, which eco/bound_eco.tcl gives its logs and databases.
define eco_revision
$(2)_SRC = $$($(2)_HOME)/src
$(2)_FLOW = $$($(2)_HOME)/flow
$(2)_RESULTS = $$($(2)_FLOW)/results/asap7/japura_eq/base
$(2)_ORFS = $$(ORFS) WORK_HOME=$$($(2)_FLOW)
$(2)_STAGE = scripts/stage_time.sh $$($(2)_FLOW)/stage_times.csv
$(2)_STEM = 5_5_$(3)_eco

.PHONY: $(1)-rtl $(1)-bench $(1)-synth $(1)-route $(1)-gds $(1)

# Copy the frozen RTL, testbench and design file, and apply the patches
$(1)-rtl:
	rm -rf $$($(2)_SRC)
	mkdir -p $$($(2)_SRC)
	cp -r rtl tb design.json $$($(2)_SRC)/
	for patch in $$($(2)_PATCHES); do \
		echo "$(1)-rtl: applying $$$$patch"; \
		patch -s -d $$($(2)_SRC) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$$($(2)_SRC)/rtl/#' -e 's#"tb/#"$$($(2)_SRC)/tb/#' $$($(2)_SRC)/design.json > $$($(2)_HOME)/design.json
	@echo "$(1)-rtl: patched RTL and testbench in $$($(2)_SRC), design file $$($(2)_HOME)/design.json"

# Bench of the revision
$(1)-bench: $(1)-rtl
	signoff run $$($(2)_CONFIG) --only lock,design,bench -j 3 --out $$($(2)_HOME)/ci_signoff

# Synthesize the patched RTL with the flow's own synthesis
$(1)-synth: $(1)-rtl
	$$(MAKE) --no-print-directory synth WORK_HOME=$$($(2)_FLOW) \
		VERILOG_FILES="$$(sort $$(wildcard $$($(2)_SRC)/rtl/*.sv))"
	test -s $$($(2)_RESULTS)/1_synth.odb

# Patch, place and route the change on the routed base database
$(1)-route: $(1)-synth gds
	test -s $$(ECO_BASE)/6_final.odb
	rm -f $$($(2)_RESULTS)/5_route.odb $$($(2)_RESULTS)/$$($(2)_STEM)_placed.odb
	ECO_BASE_ODB=$$(ECO_BASE)/6_final.odb ECO_BASE_SDC=$$(ECO_BASE)/6_final.sdc \
		ECO_NETLIST=$$($(2)_RESULTS)/1_synth.odb ECO_REVISION=$(3) ECO_PROVE_INSTANCES='$$($(2)_PROVE)' \
		$$($(2)_STAGE) $(1)-route $$($(2)_ORFS) NUM_CORES=$$(ROUTE_CORES) \
		run RUN_SCRIPT=eco/bound_eco.tcl RUN_LOG_NAME_STEM=$$($(2)_STEM)
	test ! -e $$($(2)_RESULTS)/$$($(2)_STEM)_placed.odb || \
	ROUTE_STEM=$$($(2)_STEM)_placed ROUTE_WHOLE=0 ROUTE_GUIDED_ONLY=$$($(2)_GUIDED_ONLY) $$($(2)_STAGE) $(1)-route-changed \
		$$($(2)_ORFS) $$(ROUTE_SESSION) RUN_LOG_NAME_STEM=$$($(2)_STEM)_route || { \
		echo "$(1)-route: the route of the changed nets failed (log $$($(2)_STEM)_route), routing the whole block"; \
		ROUTE_STEM=$$($(2)_STEM)_placed ROUTE_WHOLE=1 $$($(2)_STAGE) $(1)-route-whole \
			$$($(2)_ORFS) $$(ROUTE_SESSION) RUN_LOG_NAME_STEM=$$($(2)_STEM)_route_whole; }
	test -s $$($(2)_RESULTS)/5_route.odb
	rm -f $$($(2)_RESULTS)/5_4_route_eco_after.spef
	ECO_STEP=after $$($(2)_STAGE) $(1)-route-after env ECO_SOURCE_VARIANT=base $$($(2)_ORFS) \
		run RUN_SCRIPT=flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco_after || \
		echo "$(1)-route: the extraction after the route failed (log 5_4_route_eco_after)"
	$$(call tune,$$($(2)_ORFS),$$($(2)_RESULTS),$$($(2)_STAGE))
	test -s $$($(2)_RESULTS)/5_route.odb

# Fill, final report and GDS of the revision
$(1)-gds: $(1)-route
	$$($(2)_STAGE) $(1)-finish $$($(2)_ORFS) do-finish
	$$($(2)_STAGE) $(1)-gds $$($(2)_ORFS) do-gds
	test -s $$($(2)_RESULTS)/6_final.gds

$(1): $(1)-gds
endef

$(eval $(call eco_revision,eco,ECO,bound))
$(eval $(call eco_revision,port,PORT,port))

# Patch the port revision once the bound revision is finished
# Each detailed route takes about 34 GB, so the two revisions' routes must
# not run side by side, under make -j either. make -o eco-gds port builds
# the port revision alone.
port-route: | eco-gds
