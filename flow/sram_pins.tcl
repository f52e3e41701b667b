# SRAM pin buffers
#
# Every SRAM signal input is driven by a buffer just outside the macro's pin edge, and every SRAM output
# drives a buffer there as its only load. The pins then see a net of about 12 um whatever the placement of
# the logic: R2's chip buffer had 9 A_DIN pins at 0.983 ns against the macro's 0.595 ns, and 4 A_DOUT nets at
# 78.7 fF against its 64 fF, from registers and loads placed 100 um and more away. The long net sits on the
# logic side of the buffer, where repair sizes and buffers it. The short nets are dont_touch, so that repair
# neither removes these buffers nor adds cells between them and the pins. Clock pins are the tree's; pins
# held by tie cells carry no transitions.

set sram_buffer_cell sg13g2_buf_4
# Just outside the 10 um halo, on the pin edge's side
set sram_buffer_offset 12.0
set sram_input_buffers 0
set sram_output_buffers 0

foreach macro [macro_instances] {
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getBTerms]]} continue
        set pin [$term getMTerm]
        set pin_name [$pin getName]
        if {[string match *_CLK $pin_name]} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue

        # Buffer location: the pin's x, the halo's outer edge on the pin edge's side
        lassign [$term getAvgXY] ok x y
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - [dbu $sram_buffer_offset]}]
        } else {
            set y [expr {[$box yMax] + [dbu $sram_buffer_offset]}]
        }
        set location [list [um $x] [um $y]]
        set sta_pin [get_pins "[$macro getName]/$pin_name"]

        if {[$term getIoType] eq "INPUT"} {
            set name "sram_in_[incr sram_input_buffers]"
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $sram_buffer_cell -load_pins $sta_pin \
                -location $location -buffer_name ${name}_buf -net_name ${name}_net]]
            set short_net [[$buffer findITerm X] getNet]
        } elseif {[$term getIoType] eq "OUTPUT"} {
            set name "sram_out_[incr sram_output_buffers]"
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $sram_buffer_cell -net [get_nets [$net getName]] \
                -location $location -buffer_name ${name}_buf -net_name ${name}_net]]
            # The SRAM's net now reaches only the buffer
            set short_net [[$buffer findITerm A] getNet]
        } else {
            continue
        }
        if {$short_net eq "NULL" || [llength [$short_net getITerms]] != 2} {
            error "sram_pins: no short net after the buffer at [$macro getName]/$pin_name"
        }
        $short_net setDoNotTouch 1
    }
}
puts "sram_pins: $sram_input_buffers input buffers, $sram_output_buffers output buffers"
if {$sram_input_buffers == 0 || $sram_output_buffers == 0} {
    error "sram_pins: no SRAM pin was buffered"
}
