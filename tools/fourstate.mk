# FOUR-STATE NETLIST RUN
# The bench's xcheck run with a data frame on each channel, on the final
# netlist with the kit's cell models, from unknown flops and SRAM words. It is
# a record outside the sign-off and the own checks. It passes only when the
# run ends with BENCH PASS within the time limit.
.PHONY: fourstate-final

fourstate-final:
	FOURSTATE_WORK=$(abspath $(BUILD))/fourstate_final tools/fourstate_netlist.sh $(abspath $(BUILD))/final/rxe.v
