# Flat timing helpers

# Slack of the worst path through an object in ns, empty where no path is timed
proc flat_slack {object side} {
    set value [get_property $object slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return [format %.3f $value]
}

# Rows of a CSV file written by these scripts, as dicts keyed by its header
proc flat_read_csv {path} {
    set file [open $path]
    set header [split [gets $file] ,]
    set rows {}
    while {[gets $file line] >= 0} {
        lappend rows [dict create {*}[concat {*}[lmap key $header value [split $line ,] {list $key $value}]]]
    }
    close $file
    return $rows
}
