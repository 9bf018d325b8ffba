# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set file [open $::env(IR_GRID) w]

# VIAS OF THE LAYOUT
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    puts $file "VIABOX [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# SUPPLY WIRES
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set name "TECH:[[$sbox getTechVia] getName]"
        } else {
          set name [$via getName]
        }
        lassign [$sbox getViaXY] x y
        puts $file "SVIA $net $name $x $y"
      } else {
        puts $file "SRECT $net [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      }
    }
  }
}

# INSTANCES
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file "INST [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
puts "IR GRID DONE"
