# Registers that the ECO rebuilds from the patched netlist although their
# logic is unchanged (eco/cut_points.py; one name or pattern a line, * is the
# only wildcard).
#
# The free-entry sum of the pending table: synthesis of the patched RTL adds
# the 64 entries' free flags in another order than release 1.0's netlist does.
# The two sums are equal, but the equivalence check of sign-off cannot decide
# a parity of 64 inputs built in two orders, so these registers get the
# patched netlist's adder tree, on the release's nets for the entries' flags.
u_pending.freed_late[*]
