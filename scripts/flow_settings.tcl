# Settings of one level's flow, read from flow/LEVEL/config.mk and its includes

proc read_settings {file settings} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    foreach line $lines {
        if {[regexp {^\s*-?include\s+(\S+)} $line -> included]} {
            set settings [read_settings $included $settings]
        } elseif {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    return $settings
}

# Values are expanded as make does, with the last assignment of each name
proc flow_settings {level} {
    set raw [read_settings flow/$level/config.mk {}]
    set settings {}
    dict for {name value} $raw {
        for {set depth 0} {$depth < 10 && [regexp {\$\(([A-Z_][A-Z0-9_]*)\)} $value -> inner]} {incr depth} {
            set known [expr {[dict exists $raw $inner] ? [dict get $raw $inner] : ""}]
            set value [string map [list "\$($inner)" $known] $value]
        }
        dict set settings $name $value
    }
    return $settings
}
