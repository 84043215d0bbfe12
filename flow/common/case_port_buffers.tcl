# Buffers on ports under case analysis

# Sign-off wants a buffer at every port that switches, but buffer_ports leaves out the inputs
# that an SDC holds constant. CASE_PORT_BUFFERS names them; each gets one buffer of
# CASE_PORT_BUFFER_CELL, kept by dont_touch from the placer's buffer removal.
set block [ord::get_db_block]
foreach port $::env(CASE_PORT_BUFFERS) {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        error "case port buffers: $port drives nothing"
    }
    set buffer [insert_buffer -buffer_cell $::env(CASE_PORT_BUFFER_CELL) -net [$net getName] \
                    -buffer_name ${port}_port_buf -net_name ${port}_buffered]
    foreach inst [$block getInsts] {
        if {[string match ${port}_port_buf* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    puts "case port buffers: $port buffered"
}
