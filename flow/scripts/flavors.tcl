# OTHER THRESHOLD FLAVOURS
# The clock balance after routing (clock_balance.tcl) moves a few clock cells from LVT to SLVT
# or RVT, which have the same layout. Every script that reads its database or a later one reads
# their Liberty here, after setup.tcl or corner.tcl and before read_db. setup.tcl and corner.tcl
# stay as they are, since every stage up to the ECO depends on them.
set other_flavors {RVT SLVT}
set other_flavor_lefs [list \
  $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Each pair is a corner name (empty where the session has one corner) and its Liberty tag.
proc read_other_flavors {pairs} {
  foreach pair $pairs {
    lassign $pair corner tag
    foreach vt $::other_flavors {
      # The kit holds two SIMPLE RVT FF files; the older one matches the other groups.
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set lib [lindex [lsort [glob -nocomplain \
          $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        if {$lib eq ""} {
          error "no $group $vt $tag Liberty file"
        }
        if {$corner eq ""} {
          read_liberty $lib
        } else {
          read_liberty -corner $corner $lib
        }
      }
    }
  }
}
