# Khulna-IME ECO on the macro clocks

# Clock the two late macro gates from one tree level higher
# Each macro clock pin hangs one clock gate and one leaf buffer below a register leaf. Sign-off's extraction of
# run main put the read and write clocks of u_ce_nbr0 86.9 and 83.2 ps after the registers' mean at SS, over
# the 80 ps of the specification, and every other macro clock pin 72.6 to 77.0 ps after it. These two gates
# take their clock from the net above their leaf, which moves their pins about 50 ps earlier. The gates keep
# their places, so the wires of the net each left and the net it joined are taken up for the reroute.
foreach name {u_ce_buf/u_ce_nbr0/u_read_gate/u_cell u_ce_buf/u_ce_nbr0/u_write_gate/u_cell} {
    set gate [[ime::block] findInst $name]
    set clock_pin [$gate findITerm CLK]
    set source [$clock_pin getNet]
    set driver ""
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "eco: $name is not clocked by a tree buffer"
    }
    set upper [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    foreach net [list $source $upper] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $name now clocked from [$upper getName], one level above [$source getName]"
}
