# Long runs of single repair buffers
# Setup repair can string dozens of rebuffer cells in series, each driving only the next. A run of at least
# min_length such cells is removed but for its last cell; shorter runs stage the drive into a large fanout and stay.
proc remove_long_buffer_chains {{min_length 4}} {
    set next [dict create]
    set has_previous [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next [$inst getName] [[lindex $loads 0] getName]
            dict set has_previous [[lindex $loads 0] getName] 1
        }
    }
    set removed {}
    dict for {head following} $next {
        if {[dict exists $has_previous $head]} continue
        set run [list $head]
        while {[dict exists $next [lindex $run end]]} {
            lappend run [dict get $next [lindex $run end]]
        }
        if {[llength $run] >= $min_length} {
            lappend removed {*}[lrange $run 0 end-1]
        }
    }
    puts "buffers removed from runs of at least $min_length repair buffers: [llength $removed]"
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
}
