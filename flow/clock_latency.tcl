# ----------------------------------------------------------------------
# clock_latency.tcl    least and largest latency of a clock
# ----------------------------------------------------------------------

# Over the clock's sinks, with the trees inside the blocks that their
# views state
proc clock_latency {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set rf [expr {$from eq $to ? $to : ""}]
        } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> least largest] && $rf ne ""} {
            dict set found $rf [list $least $largest]
        }
    }
    if {[dict size $found] != 2} {
        error "report_clock_latency of $clock gave no rise and fall latency:\n$text"
    }
    return $found
}
