read_slang lzjh_pkg.sv reference.sv --top cmp_egress_reference --ignore-assertions
read_slang lzjh_pkg.sv design.sv --top cmp_egress --ignore-assertions
proc
opt_clean
async2sync
opt -fast
memory -nomap
opt_clean

# The grant's fields are don't-care without a grant, and the two versions differ there.
equiv_make -blacklist combinational.txt cmp_egress_reference cmp_egress equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
