# SPEED SWAP
# Cells on the paths under a target slack at SS take their SLVT twin, worst paths first, until the paths meet the
# target or the block's SLVT budget is spent. SLVT is barred from synthesis and repair, so that it goes only where a
# path needs it. Flops, clock cells, the synchronizer stages and dont_touch cells keep their Vt. The swap keeps every
# footprint and pin.
# Fillers and decaps take the Vt of their neighbours, so they are left out of the count.
proc slvt_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_SL $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
      incr count
    }
  }
  return $count
}

proc speed_swap {target budget passes} {
  set used [slvt_cells]
  set swapped 0
  for {set pass 0} {$pass < $passes && $used < $budget} {incr pass} {
    set names {}
    set insts {}
    set paths 0
    foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $target -sort_by_slack \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      incr paths
      # The pins run from the endpoint back to the launching register's clock pin.
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} {
          break
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $names $name]} {
          continue
        }
        dict set names $name 1
        lappend insts $cell
      }
    }
    if {$paths == 0} {
      break
    }

    set pass_swapped 0
    foreach cell $insts {
      if {$used >= $budget} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![regsub {_(L|R)$} $master _SL twin] || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
        continue
      }
      set name [$inst getName]
      if {[string match *_sync/stage* $name] || [string match *_reset/stage* $name] || [string match ICG* $master]} {
        continue
      }
      if {[get_lib_cells -quiet */$twin] eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
      }
      replace_cell $cell $twin
      incr used
      incr pass_swapped
    }
    incr swapped $pass_swapped
    set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1] 0] slack]]
    puts [format "Speed swap pass %d: %d paths under %.1f ps, %d cells to SLVT, worst setup now %.1f ps, %d SLVT cells" \
      [expr {$pass + 1}] $paths $target $pass_swapped $worst $used]
    if {$pass_swapped == 0} {
      break
    }
  }
  puts "Speed swap: $swapped cells to SLVT, $used SLVT cells of a budget of $budget"
}
