# Khulna-IME ECO on the macro clocks

# Drive each macro clock pin from its clock gate alone
# Each macro clock pin hung on a register leaf through an ICGx1 and a BUFx12 leaf buffer beside the pin.
# Sign-off's extraction of run main put those pins 64.1 to 87.0 ps after the registers' mean at SS, over the
# 80 ps of the specification for u_ce_nbr0, u_ce_nbr1 and u_fs_b1_lo. An ICGx5 drives the 25 fF of a macro
# clock pin with about 49 ps of slew at SS, so the gate becomes an ICGx5, the leaf buffer goes, and the pin
# joins the gate's output. That takes the buffer's stage out of the path, about 10 to 15 ps. Moving the two
# gates of u_ce_nbr0 a tree level higher instead overshot and made the macros below that level later.
# With ICGx5 gates throughout, sign-off's extraction still put one neighbor estimate pin 80.4 ps after the
# mean, since the tree reaches the west macros last, so the four gates of u_ce_nbr0 and u_ce_nbr1 are ICGx8DC,
# about 5 ps faster there.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set west_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set count 0
foreach gate [ime::instances_of ICG*] {
    set output [[$gate findITerm GCLK] getNet]
    foreach iterm [$output getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match *_leaf_buffer [$buffer getName]]} {
            continue
        }

        # Move the macro pins onto the gate's output
        set leaf [[$buffer findITerm Y] getNet]
        foreach pin [$leaf getITerms] {
            if {[$pin isInputSignal]} {
                $pin disconnect
                $pin connect $output
            }
        }

        # Remove the leaf buffer and size up the gate
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf
        if {[string match u_ce_buf/u_ce_nbr* [$gate getName]]} {
            $gate swapMaster $west_master
        } else {
            $gate swapMaster $gate_master
        }
        incr count
        puts "eco: [$gate getName] now an [[$gate getMaster] getName] driving its macro clock pins"
    }
}
if {$count != 15} {
    error "eco: found $count macro clock gates with leaf buffers, expected 15"
}
