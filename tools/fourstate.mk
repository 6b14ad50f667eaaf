# FOUR-STATE NETLIST RUN
# The bench's xcheck run with a data frame on each channel, on the final
# netlist with the kit's cell models, from unknown flops and SRAM words. It is
# one of the own checks: it fails on any unknown output after both resets,
# scan_out included, and passes only when the run ends with BENCH PASS within
# the time limit.
.PHONY: fourstate-final

fourstate-final: $(BUILD)/final/rxe.v
	FOURSTATE_WORK=$(abspath $(BUILD))/fourstate_final tools/fourstate_netlist.sh $(abspath $(BUILD))/final/rxe.v
