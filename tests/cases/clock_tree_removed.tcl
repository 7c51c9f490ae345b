# Clock tree removed

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# move every load below the buffers of a root net back onto the root, and
# start again below each clock gate
proc strip {root} {
  set removed 0
  set roots {}
  set nets [list $root]
  set loads {}
  set buffers {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend roots [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach inst $buffers {
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        set net [$output getNet]
        $output disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach gated $roots {
    if {$gated ne "NULL"} {
      incr removed [strip $gated]
    }
  }
  return $removed
}

foreach port {core_clk fe_clk0 fe_clk1 fe_clk2 fe_clk3 cfg_clk} {
  set removed [strip [[$block findBTerm $port] getNet]]
  puts "clock_tree_removed: $port, $removed buffers and inverters removed"
}

write_db $::env(CASE_OUT)
