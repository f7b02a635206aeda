# Register inputs that ECO 1 changes but that the patch script's simulation did not
# show differing; each was found by the paired equivalence check of a patched netlist
# against the resynthesized one (diagnosis of failing points), and is patched like the rest.
u_unpacker/offset[0]$_SDFFE_PP0P_ D
u_unpacker/offset[1]$_SDFFE_PP0P_ D
u_unpacker/parse_pointer[2]$_SDFFE_PP0P_ D
u_unpacker/parse_pointer[3]$_SDFFE_PP0P_ D
u_unpacker/parse_pointer[4]$_SDFFE_PP0P_ D
u_unpacker/parse_pointer[5]$_SDFFE_PP0P_ D
u_unpacker/parse_pointer[6]$_SDFFE_PP0P_ D
u_unpacker/mode[1]$_SDFFE_PP0P_ D
u_unpacker/slot_count[1]$_SDFF_PP0_ D
u_unpacker/slot_count[2]$_SDFF_PP0_ D
u_unpacker/drop_pending$_SDFF_PP0_ D
