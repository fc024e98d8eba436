# ----------------------------------------------------------------------------
# picture.tcl
# Pictures of the routed block
# ----------------------------------------------------------------------------

source flow/scripts/common.tcl

read_db $results_dir/7_recovered.odb

save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $reports_dir/routed.png

# ==== Spare cells ====

# Every other standard cell is removed in memory and the nets are hidden, so
# that the picture holds the spare clusters alone, framed as the one above.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 1600 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/spares_only.png
