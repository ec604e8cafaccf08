# The start's flat clk_bx window at ss, for the clock leaf rule

# Either ECO_SKEW_EARLIEST_NS and ECO_SKEW_LATEST_NS, or ECO_SKEW_FILE naming
# a file with "earliest_ns 3.077" and "latest_ns 3.560" lines, such as the
# flat run's clock_ss.txt. Blank lines, lines starting with # and lines of
# other keys are skipped, and a window line that does not read stops the
# ECO.
proc skew_window {} {
    set names {earliest_ns ECO_SKEW_EARLIEST_NS latest_ns ECO_SKEW_LATEST_NS}
    set window {}
    if {[info exists ::env(ECO_SKEW_EARLIEST_NS)] || [info exists ::env(ECO_SKEW_LATEST_NS)]} {
        foreach {key variable} $names {
            if {![info exists ::env($variable)]} {
                error "$variable is not set"
            }
            dict set window $key $::env($variable)
        }
    } elseif {[info exists ::env(ECO_SKEW_FILE)]} {
        set path $::env(ECO_SKEW_FILE)
        if {![file readable $path]} {
            error "skew window file $path cannot be read"
        }
        set handle [open $path]
        set number 0
        foreach line [split [read $handle] \n] {
            incr number
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {![regexp {^(earliest_ns|latest_ns)\s*[=:]?\s*(\S+)$} $line -> key value]} {
                if {[regexp {^(\w+)\s} $line -> key] && $key ni {earliest_ns latest_ns}} {
                    continue
                }
                close $handle
                error "$path line $number is not a window entry: $line"
            }
            if {[dict exists $window $key]} {
                close $handle
                error "$path gives $key twice"
            }
            dict set window $key $value
        }
        close $handle
        foreach {key variable} $names {
            if {![dict exists $window $key]} {
                error "$path gives no $key"
            }
        }
    } else {
        error "no skew window: set ECO_SKEW_EARLIEST_NS and ECO_SKEW_LATEST_NS, or ECO_SKEW_FILE"
    }
    set earliest [dict get $window earliest_ns]
    set latest [dict get $window latest_ns]
    foreach value [list $earliest $latest] {
        if {![string is double -strict $value]} {
            error "skew window bound $value is not a number of ns"
        }
    }
    if {$earliest >= $latest} {
        error "skew window $earliest to $latest ns is empty"
    }
    return [list $earliest $latest]
}

# Clock arrivals in ns against the window
proc inside_window {window args} {
    lassign $window earliest latest
    if {![llength $args]} {
        error "no clock arrival to compare with the window"
    }
    foreach arrival $args {
        if {![string is double -strict $arrival] || $arrival < $earliest || $arrival > $latest} {
            return 0
        }
    }
    return 1
}
