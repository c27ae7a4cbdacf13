# Khulna-IME outline

# Derived by flow/outline.tcl from 1_synth.odb: 9568 um2 of cells with 8632 scan flip-flops
# and 2317 um2 of macros at 56% of the core, a 3:2 die and a 1.08 um margin.
export DIE_AREA = 0 0 181.440 120.960
export CORE_AREA = 1.080 1.080 180.360 119.880
