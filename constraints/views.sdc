# ----------------------------------------------------------------------------
# views.sdc
# Functional constraints for the block's timing models
# ----------------------------------------------------------------------------

# Paths are taken from the project root, as sign-off reads them.
# The lines of constraints/func.sdc are read and run here without its
# set_driving_cell, so that the two files cannot drift apart. A driving cell
# on core_clk would add its delay to every clock-to-output arc of the model,
# and on the data inputs to every setup arc, where the chip's own driver
# belongs.
set func_channel [open constraints/func.sdc]
set func_lines   [split [read $func_channel] \n]
close $func_channel

set driver_lines [lsearch -all -inline -regexp $func_lines {^\s*set_driving_cell\M}]
if {[llength $driver_lines] != 1 || [string match {*\\} [string trimright [lindex $driver_lines 0]]]} {
  error "constraints/func.sdc: expected one set_driving_cell command on a line of its own, found [llength $driver_lines]"
}
eval [join [lsearch -all -inline -not -regexp $func_lines {^\s*set_driving_cell\M}] \n]
