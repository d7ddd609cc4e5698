# ==============================================================================
# read_registers.tcl : SRAM read registers placed at their pins
# ==============================================================================

# Each SRAM's read data is registered at the macro: the register and its
# hold multiplexer are moved under their own data-out pin, in the row just
# beyond the halo on the pin edge, so the 5.5 ns clock-to-output arc of the
# macro is followed by a short wire only. The global placer pulls these
# registers toward the Farrow, 400 to 800 um east of most pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(12.0 * $dbu)}]
set moved 0
set strobe_loads [dict create]

# A cell's first load or driver through buffers, with the buffers passed.
proc next_cell {net direction} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set found ""
        foreach iterm [$net getITerms] {
            if {$direction eq "load" && [$iterm isInputSignal]} {
                set found $iterm
            }
            if {$direction eq "driver" && [$iterm isOutputSignal]} {
                set found $iterm
            }
        }
        if {$found eq ""} {
            return ""
        }
        set inst [$found getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {$direction eq "load"} {
            set net [[$inst findITerm X] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return ""
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set hold_mux [next_cell [$iterm getNet] load]
        if {$hold_mux eq ""} {
            error "read_registers: no load on [$macro getName]/[[$iterm getMTerm] getName]"
        }
        set register ""
        foreach load [[[$hold_mux findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                set register [$load getInst]
            }
        }
        if {$register eq ""} {
            error "read_registers: [$hold_mux getName] drives no register"
        }

        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
            set y [expr {[$box yMin] - $gap - round(3.78 * $dbu)}]
        } else {
            set y [expr {[$box yMax] + $gap}]
        }
        $register setLocation $x $y
        $hold_mux setLocation [expr {$x + round(16.8 * $dbu)}] $y
        incr moved

        set strobe [next_cell [[$hold_mux findITerm S] getNet] driver]
        if {$strobe eq ""} {
            error "read_registers: no driver on [$hold_mux getName]/S"
        }
        dict lappend strobe_loads $strobe [list [expr {$x + round(16.8 * $dbu)}] $y]
    }
}

# Each byte's capture strobe goes to the middle of the eight multiplexers
# that it selects.
dict for {strobe points} $strobe_loads {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    $strobe setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
puts "read_registers: [dict size $strobe_loads] capture strobes placed with their bytes"
puts "read_registers: $moved read registers placed at their pins"
if {$moved != 8 * 64} {
    error "read_registers: expected 512 read registers, found $moved"
}
if {[dict size $strobe_loads] != 8 * 8} {
    error "read_registers: expected 64 capture strobes, found [dict size $strobe_loads]"
}
