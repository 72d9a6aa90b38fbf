# Worst setup and hold slack of each interface of gtu_func.sdc, in ps, on the design as loaded

set boundary_interfaces {
  {link_inputs  -from {link*_valid link*_data[*]}}
  {link_outputs -to   {link*_ready}}
  {trigger_word -to   {trig_valid trig_word[*]}}
  {ahb_inputs   -from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}}
  {ahb_outputs  -to   {ahb_hreadyout ahb_hresp ahb_hrdata[*]}}
}

proc boundary_worst { direction ports min_max } {
  set slacks [lmap path_end [find_timing_paths $direction [get_ports $ports] -path_delay $min_max \
                               -group_path_count 1 -endpoint_path_count 1] {
    get_property $path_end slack
  }]
  if { [llength $slacks] == 0 } {
    error "no $min_max path $direction $ports"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

foreach interface $boundary_interfaces {
  lassign $interface name direction ports
  puts [format "boundary %-13s setup %8.1f hold %8.1f" $name \
          [boundary_worst $direction $ports max] [boundary_worst $direction $ports min]]
}
