# Synchronizer first stages and chain tails, on the database alone

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver_of $net]
        if {$source eq ""} break
        set cell [$source getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port behind [$inst getName]"
}

# A synchronizer's first stage takes data from another clock, or a constant under an asynchronous reset (the reset
# synchronizer). The source can sit behind logic, such as the reset's scan multiplexer ahead of the core-ready
# synchronizer, so the data fan-in is searched through buffers and up to six levels of logic.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set source [driver_of $net]
        if {$source eq ""} break
        set cell [$source getInst]
        if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
            return 1
        }
        if {![is_buffer $cell] || [first_input $cell] eq ""} break
        set net [[first_input $cell] getNet]
    }

    set own [clock_root $inst]
    set nets [list [[$inst findITerm D] getNet] 0]
    while {[llength $nets]} {
        set nets [lassign $nets net level]
        if {$net eq "NULL"} continue
        set source [driver_of $net]
        if {$source eq ""} continue
        set cell [$source getInst]
        set master [$cell getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
            if {[clock_root $cell] ne $own} {
                return 1
            }
            continue
        }
        if {$level < 6} {
            set next [expr {[is_buffer $cell] ? $level : $level + 1}]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet] $next
                }
            }
        }
    }
    return 0
}

# The flop that drives a chain's scan output, through buffers
proc chain_tail {block chain} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    while {$net ne "NULL"} {
        set source [driver_of $net]
        if {$source eq ""} {
            return ""
        }
        set cell [$source getInst]
        if {![is_buffer $cell]} {
            return $cell
        }
        set net [[first_input $cell] getNet]
    }
    return ""
}

# Chains that end on a first stage, as {chain flop} pairs
proc first_stage_tails {block chains} {
    set bad {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set tail [chain_tail $block $chain]
        if {$tail ne "" && [string match sg13g2_sdf* [[$tail getMaster] getName]] && [first_stage $tail]} {
            lappend bad [list $chain [$tail getName]]
        }
    }
    return $bad
}
