# Registers keep their RTL names through synthesis.
#
# Yosys makes ROMs of constant case tables and memories of register arrays,
# and its memory pass then merges the index register ahead of a read port,
# or the data register after it, into the port. The register that comes out
# is a new one (row_base, cds_select, word_bits and others in run rtl-1),
# which sign-off's rtl check cannot pair with the RTL. So every memory is
# mapped to logic here, before the flow's own memory pass, with no register
# merged into its ports. The yosys prefix keeps Tcl's own proc out of the way.
yosys proc
yosys memory -nomap -nordff
yosys memory_map
yosys opt_clean
