# Register proof beside the rtl check

RTL_STANDIN_ODB ?= $(FINAL)/6_final.odb
RTL_STANDIN_NETLIST ?= $(RESULTS)/1_2_yosys.v
RTL_STANDIN_OUT ?= $(WORK_HOME)/rtl_registers
RTL_STANDIN_DESIGN ?= design.json

.PHONY: rtl-standin rtl-standin-eco rtl-standin-selftest

# Prove the misjudged registers of the final netlist against the RTL
rtl-standin:
	@test -f $(RTL_STANDIN_ODB) || { echo "rtl-standin: FAIL, no final database $(RTL_STANDIN_ODB) (make gds writes it)"; exit 1; }
	RTL_REGISTERS_OUT=$(RTL_STANDIN_OUT) RTL_REGISTERS_DESIGN=$(RTL_STANDIN_DESIGN) \
		scripts/check_rtl_registers.sh $(RTL_STANDIN_ODB)

# The same proof on the ECO revision's final database, against its patched RTL
rtl-standin-eco:
	@test -f $(ECO_HOME)/design.json || { echo "rtl-standin-eco: FAIL, no ECO design file $(ECO_HOME)/design.json (make eco-rtl writes it)"; exit 1; }
	$(MAKE) --no-print-directory rtl-standin RTL_STANDIN_ODB=$(ECO_RESULTS)/6_final.odb \
		RTL_STANDIN_DESIGN=$(ECO_HOME)/design.json RTL_STANDIN_OUT=$(ECO_FLOW)/rtl_registers

# Change one gate of part[0][0] in the synthesized netlist, which the proof must catch
rtl-standin-selftest:
	RTL_REGISTERS_OUT=$(RTL_STANDIN_OUT)/self_test scripts/check_rtl_registers.sh --self-test $(RTL_STANDIN_NETLIST)
