# the slice's port groups, with a range a:b for bus bits; slice_id is tied
# beside each instance and the scan ports carry no setup budget in the
# functional mode, so neither is here
set input_groups {
  select      {in0_bus[338:345] in0_bus[7:9] in1_bus[338:345] in1_bus[7:9]}
  slot        {in0_bus[331:337] in0_bus[10] in1_bus[331:337] in1_bus[10]}
  release     {in0_bus[0:6] in1_bus[0:6]}
  payload     {in0_bus[11:330] in1_bus[11:330]}
  reset       {rst_n ctl_res_stop}
  control     {ctl_timeout* ctl_scan_enable ctl_abort_grant}
  result_free {ctl_res_free}
}
set output_groups {
  response    {rsp_valid rsp_record*}
  status      {sts_result_waiting sts_idle_request sts_busy}
  result      {res_bus*}
}
set ungrouped {clk slice_id* scan_*}
