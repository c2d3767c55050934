# ECO settings with a THRESH wider than the layout's

source flow/visor_fsi_eco.cfg.tcl
set reset_changes {
  u_cfg_parser.thresh 17 6144 75904
}
