# Flat synthesis keeps the unit path only in register names, so the
# equalizer's logic is found from its fan-out: a cell belongs to u_eq when
# every load it drives does.
proc equalizer_cells {block} {
  set eq_pattern {^u_eq[./]}
  set unknown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp $eq_pattern $name]} {
      set state($name) eq
    } elseif {[$master isBlock] || [$master isSequential] || ![regexp {^_[0-9]+_$} $name]} {
      set state($name) other
    } else {
      lappend unknown $inst
    }
  }

  foreach inst $unknown {
    set name [$inst getName]
    set state($name) unknown
    set loads($name) {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        set state($name) other
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads($name) [[$load getInst] getName]
        }
      }
    }
    if {[llength $loads($name)] == 0} {
      set state($name) other
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $unknown {
      set name [$inst getName]
      if {$state($name) ne "unknown"} continue
      set verdict eq
      foreach load $loads($name) {
        if {$state($load) eq "other"} {
          set verdict other
          break
        }
        if {$state($load) eq "unknown"} {
          set verdict unknown
        }
      }
      if {$verdict ne "unknown"} {
        set state($name) $verdict
        set changed 1
      }
    }
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {$state([$inst getName]) eq "eq"} {
      lappend cells $inst
    }
  }
  return $cells
}
