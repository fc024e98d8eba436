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
