# ASAP7 views for both levels

if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
    set ::asap7_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
    set ::asap7_dir /opt/orfs/flow/platforms/asap7
}

# Return the Liberty files of one corner, the first threshold flavour first
proc asap7_liberty {corner flavours} {
    set dir [file join $::asap7_dir lib NLDM]
    set files {}
    foreach flavour $flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set found [lsort [glob -nocomplain -directory $dir "asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*"]]
            # keep the 2021 SIMPLE release, as the platform does
            if {[llength $found] > 1} { set found [lindex $found 0] }
            if {![llength $found]} { error "no $group $flavour $corner Liberty in $dir" }
            lappend files {*}$found
        }
    }
    return $files
}

proc asap7_macro_liberty {name} {
    return [file join $::asap7_dir lib NLDM $name.lib]
}

proc asap7_tech_lef {} {
    return [file join $::asap7_dir lef asap7_tech_1x_201209.lef]
}

proc asap7_cell_lefs {flavours} {
    set tags [dict create RVT R LVT L SLVT SL]
    set files {}
    foreach flavour $flavours {
        lappend files [file join $::asap7_dir lef asap7sc7p5t_28_[dict get $tags $flavour]_1x_220121a.lef]
    }
    return $files
}

proc asap7_macro_lef {name} {
    return [file join $::asap7_dir lef $name.lef]
}

# Bar the flops without a scan twin (DFFHQx4 among them), the scan flops,
# which only the swap places, and the platform's small cells that crowd pins.
set ::asap7_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7* *xp*_ASAP7*
}
