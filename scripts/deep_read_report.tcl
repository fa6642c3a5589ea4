# usage: openroad -exit -no_init scripts/deep_read_report.tcl (env: DEF, FLOW_SETTINGS, DEEP_READ_LIMIT,
# DEEP_READ_OUT, PLATFORM_DIR, SRAM_DIR, SRAM_MACROS)
# For every read data bit of the macros in the settings' deep_read_units: the
# register that the bit reaches, the distance from the macro pin to its D pin
# and the cells between them. A bit with a cell between, no single register,
# or a register farther than DEEP_READ_LIMIT um fails.

proc refuse {message} {
    puts "FAIL deep_reads: $message"
    exit 1
}

foreach variable {DEF FLOW_SETTINGS DEEP_READ_LIMIT DEEP_READ_OUT PLATFORM_DIR SRAM_DIR SRAM_MACROS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        refuse "$variable is not set"
    }
}
foreach file [list $::env(DEF) $::env(FLOW_SETTINGS)] {
    if {![file readable $file]} {
        refuse "$file cannot be read"
    }
}
source $::env(FLOW_SETTINGS)
if {![info exists deep_read_units] || [llength $deep_read_units] == 0} {
    refuse "$::env(FLOW_SETTINGS) names no deep_read_units"
}
set limit $::env(DEEP_READ_LIMIT)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
    set view $platform/lef/$macro.lef
    if {![file exists $view]} { set view $::env(SRAM_DIR)/lef/$macro.lef }
    read_lef $view
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master findMTerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"}
}

# from a read data net forward through any cells to the registers it reaches:
# the registers' D pins, the cells passed, and antenna diodes on the way
proc trace_read {net macro} {
    set registers {}
    set between {}
    set diodes {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0 && [dict size $seen] < 50} {
        set nets [lassign $nets current]
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $macro || ![$iterm isInputSignal]} continue
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                lappend diodes [$inst getName]
            } elseif {[is_register $iterm]} {
                lappend registers $iterm
            } else {
                lappend between [$inst getName]
                foreach output [$inst getITerms] {
                    set next [$output getNet]
                    if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    list $registers [lsort -unique $between] $diodes
}

set out [open $::env(DEEP_READ_OUT) w]
puts $out "# deep macro reads in [file tail $::env(DEF)]: distance from the A_DOUT pin to the register's D pin (um)"
puts $out [format "%-12s %-11s %-36s %9s %7s  %s" unit pin register distance between cells]
set bits 0
set faults 0
set farthest 0.0
foreach unit $deep_read_units {
    set macro ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$unit.*" [string map {\\ ""} [$inst getName]]]} {
            set macro $inst
        }
    }
    if {$macro eq ""} {
        puts $out "$unit: no macro"
        incr faults
        continue
    }
    set unit_bits 0
    foreach iterm [lsort -dictionary -index 0 [lmap term [$macro getITerms] {list [[$term getMTerm] getName] $term}]] {
        lassign $iterm pin term
        if {![string match {A_DOUT*} $pin]} continue
        incr bits
        incr unit_bits
        set net [$term getNet]
        if {$net eq "NULL"} {
            puts $out [format "%-12s %-11s %-36s %9s %7s  %s" $unit $pin - - - "not connected"]
            incr faults
            continue
        }
        lassign [trace_read $net $macro] registers between diodes
        set note [join $between " "]
        if {[llength $diodes] > 0} {
            append note " (diodes: [join $diodes { }])"
        }
        if {[llength $registers] != 1} {
            puts $out [format "%-12s %-11s %-36s %9s %7d  %s" $unit $pin "[llength $registers] registers" - \
                [llength $between] $note]
            incr faults
            continue
        }
        set register [lindex $registers 0]
        lassign [centre [$term getBBox]] pin_x pin_y
        lassign [centre [$register getBBox]] d_x d_y
        set distance [expr {(abs($d_x - $pin_x) + abs($d_y - $pin_y)) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        set line [format "%-12s %-11s %-36s %9.2f %7d  %s" $unit $pin \
            [string map {\\ ""} [[$register getInst] getName]] $distance [llength $between] $note]
        if {[llength $between] > 0 || $distance > $limit} {
            append line "  fault"
            incr faults
        }
        puts $out $line
    }
    if {$unit_bits == 0} {
        puts $out "$unit: no read data pins"
        incr faults
    }
}
close $out

if {$faults > 0} {
    puts "FAIL deep_reads: $faults of $bits deep read bits with a cell between, no single register or over $limit um ($::env(DEEP_READ_OUT))"
    exit 1
}
puts [format "PASS deep_reads: %d deep read bits straight into their registers, the farthest %.2f um from its pin (at most %g)" \
    $bits $farthest $limit]
