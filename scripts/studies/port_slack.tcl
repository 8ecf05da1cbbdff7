# Port slack of the routed top

# Run it from the checkout's root, one corner a session, in the func mode:
#   STUDY_CORNER=slow openroad -no_init -threads 1 -exit scripts/studies/port_slack.tcl
# STUDY_RESULTS names the folder of the top's 6_final.odb, STUDY_SIGNOFF the sign-off run whose
# extraction is read, STUDY_TILE_VIEWS the tile's views and STUDY_SDC the func constraints.

proc fail {message} {
    puts "port slack: FAIL $message"
    exit 1
}

proc need {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    return $file
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Inputs
if {![info exists ::env(STUDY_CORNER)] || $::env(STUDY_CORNER) ni {slow fast}} {
    fail "STUDY_CORNER must be slow or fast"
}
set corner $::env(STUDY_CORNER)
set corner_name [dict get {fast FF slow SS} $corner]
set results [setting STUDY_RESULTS build/vantaa_attn/results/asap7/vantaa_attn/eco4]
set signoff_run [setting STUDY_SIGNOFF build/signoff_vantaa_attn]
set tile_views [setting STUDY_TILE_VIEWS build/attn_tile/results/asap7/attn_tile/eco2]
set sdc_file [setting STUDY_SDC constraints/vantaa_attn_func.sdc]
set spef_file [need [file join $signoff_run parasitics $corner_name.spef]]
puts "port slack: $corner corner on $results with $spef_file and $sdc_file"

# Libraries of the corner
# Take the kit releases that the flow reads, the typical SRAM views and the tile's own view.
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        set found [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_$release.lib*]
        if {[llength $found] != 1} {
            fail "found [llength $found] libraries for $group $vt at $corner_name"
        }
        read_liberty [lindex $found 0]
    }
}
foreach memory {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
    read_liberty [need $kit/$memory.lib]
}
read_liberty [need [file join $tile_views attn_tile_$corner.lib]]

# Design and parasitics
# The extraction names its hierarchy with the divider of its header, so read it with that one.
read_db [need [file join $results 6_final.odb]]
set divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
if {$divider eq ""} {
    fail "no DIVIDER line in $spef_file"
}
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /
puts "port slack: design and parasitics read"

# Func constraints
# The budgets count from the mean clock arrival, which the SDC reads on the propagated tree.
set ::env(PROJECT_ROOT) [pwd]
set ::clock_tree_built 1
source [need $sdc_file]
set_propagated_clock [all_clocks]
puts "port slack: constraints read"

# Check the annotation
# The extraction leaves out outputs that drive no load, such as those of the tree's dummy loads
# (clkload*), which have no net. Count them apart, and count every other driver that it missed.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\[0-9\]+) $kind drivers" $report]} {
        fail "report_parasitic_annotation gave no count of $kind drivers"
    }
}
set block [ord::get_db_block]
set unloaded 0
set unannotated {}
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        fail "unannotated driver $inst_name/$pin_name is not in the database"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        incr unloaded
    } else {
        lappend unannotated $inst_name/$pin_name
    }
}
puts "port slack: $unloaded outputs without a load have no parasitics"
puts "port slack: [llength $unannotated] drivers of loaded nets lack parasitics"
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers of loaded nets lack parasitics, first [lindex $unannotated 0]"
}

# Worst path of a set
# Return slack, startpoint and endpoint of the worst path, or fail when no path is timed.
proc worst {label side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    set ranked {}
    foreach path $ends {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [$path pin]]
        lappend ranked [list [$path slack] $start $end]
    }
    if {![llength $ranked]} {
        fail "no $side path for $label"
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] slack start end
    puts [format "port slack: %-26s %-5s %8.1f ps  %s to %s" $label $side [expr {$slack * 1e12}] $start $end]
    return $slack
}

# Whole design, to compare with sign-off
worst "every path" max
worst "every path" min

# Port groups
# Leave out both clocks and both resets. The reset paths are bounded by set_max_delay and have
# no hold check, and sign-off reports them as recovery checks.
set groups [dict create \
    KV [get_ports {kv_valid kv_data* kv_tag* kv_ready}] \
    query [get_ports {query_valid query_data* query_last query_ready}] \
    match [get_ports {match_valid match_flags* match_ready}] \
    output [get_ports {out_ready out_valid out_data* out_kind* out_row* out_last}] \
    APB [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}] \
    scan [get_ports {scan_in* scan_out*}]]
set inputs {}
set outputs {}
dict for {name ports} $groups {
    set group_inputs {}
    set group_outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend group_inputs $port
        } else {
            lappend group_outputs $port
        }
    }
    if {[llength $group_inputs]} {
        worst "$name inputs" max -from $group_inputs
        worst "$name inputs" min -from $group_inputs
        lappend inputs {*}$group_inputs
    }
    if {[llength $group_outputs]} {
        worst "$name outputs" max -to $group_outputs
        worst "$name outputs" min -to $group_outputs
        lappend outputs {*}$group_outputs
    }
}

# Least of all ports
worst "all data inputs" max -from $inputs
worst "all data inputs" min -from $inputs
worst "all data outputs" max -to $outputs
worst "all data outputs" min -to $outputs
puts "port slack: done at the $corner corner"
