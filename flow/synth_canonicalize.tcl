# Map inferred register arrays to plain registers before synthesis
# Synthesis otherwise merges the words of a small unpacked array into one wide word (memory_share), so that the
# netlist names u_band.imag_part[0][79] where the RTL has u_band.imag_part[2][25], and sign-off's rtl check,
# which maps the RTL's arrays word by word, cannot pair them. Mapping each array here keeps one register per
# word and bit, named as in the RTL; the logic is unchanged.
# The Tcl builtin takes the name proc, so Yosys's passes are called through the yosys command.
yosys proc -norom
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
