# ============================================================================
# unit_bands.tcl  Flip-flops and clock gates of each unit by band
# ============================================================================

# Band B1 lies below the middle macro row, the channel across that row and
# band B2 above it. CHECK_DATABASE names the database.
source flow/settings.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set middle_row {u_fft_bank0 u_fft_bank1 u_channel_memory}
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [wrapper_of [$inst getName]] ni $middle_row} continue
    set box [$inst getBBox]
    set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
    set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
}
if {$row_bottom eq ""} {
    error "no middle macro row"
}

set units {u_fft_engine.u_butterfly u_fft_engine.u_multiplier u_fft_engine u_equalizer
           u_impulse_detector u_sample_input u_rx_port u_ahb_slave u_pass_sequencer}
set bands {B1 channel B2}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit other
    foreach prefix $units {
        if {[string match $prefix* $name]} {
            set unit $prefix
            break
        }
    }
    lassign [$inst getLocation] x y
    set band [expr {$y < $row_bottom ? "B1" : ($y < $row_top ? "channel" : "B2")}]
    dict incr count $unit,$band
}

puts [format "%-28s %8s %8s %8s" unit {*}$bands]
foreach unit [concat $units other] {
    set row {}
    foreach band $bands {
        lappend row [expr {[dict exists $count $unit,$band] ? [dict get $count $unit,$band] : 0}]
    }
    puts [format "%-28s %8d %8d %8d" $unit {*}$row]
}
