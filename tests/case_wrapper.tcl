# ============================================================================
# case_wrapper.tcl  Builds one bad database from the placed design
# ============================================================================

source flow/settings.tcl
read_db $::env(CASE_GOOD)
set block [ord::get_db_block]

proc macro {wrapper} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [wrapper_of [$inst getName]] eq $wrapper} {
            return $inst
        }
    }
    error "no macro in $wrapper"
}

# Loads of a net behind the buffers that repair inserts, each as its kind,
# the load and the first pin on the way to it
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [loads_through_buffers [$output getNet]] {
                        lappend found [list [lindex $load 0] [lindex $load 1] $iterm]
                    }
                }
            }
        } else {
            lappend found [list pin $iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm $bterm]
        }
    }
    return $found
}

proc scan_successor {net} {
    foreach load [loads_through_buffers $net] {
        lassign $load kind term
        if {$kind eq "pin" && [[$term getMTerm] getName] eq "SCD"} {
            return [$term getInst]
        }
    }
    return ""
}

# The first pin on the way from a net to a scan output port
proc scan_port_load {net} {
    foreach load [loads_through_buffers $net] {
        lassign $load kind term first
        if {$kind eq "port" && [string match scan_out* [$term getName]]} {
            return $first
        }
    }
    error "[$net getName] reaches no scan output"
}

source $::env(CASE_FILE)
write_db $::env(CASE_BAD)

set handle [open $::env(CASE_BAD).env w]
if {[info exists case_settings]} {
    set settings $::env(CASE_BAD).settings.tcl
    set file [open $settings w]
    puts $file "source flow/settings.tcl\n$case_settings"
    close $file
    puts $handle "export CHECK_SETTINGS=$settings"
}
if {[info exists case_synth_area]} {
    set stat $::env(CASE_BAD).synth_stat.txt
    set file [open $stat w]
    puts $file "   Chip area for module '\\impulse_canceller': $case_synth_area"
    close $file
    puts $handle "export CHECK_SYNTH_STAT=$stat"
}
close $handle
