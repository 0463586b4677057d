# Pin list with the L2 write group ahead of the descriptor group

set pin_order {
  bottom {
    mc_req_valid mc_req_ready mc_req_write mc_req_tensor mc_req_slice mc_req_l2_slice mc_req_entry
    mc_fill_valid mc_fill_ready mc_fill_entry mc_fill_beat mc_fill_data
    mc_done_valid mc_done_ready mc_done_entry mc_flush_valid mc_flush_ready
    core0_req_valid core0_req_ready core0_req_data core0_rsp_valid core0_rsp_ready core0_rsp_tag
    core0_rsp_hit core0_rsp_slice core0_fill_valid core0_fill_ready core0_fill_tensor core0_fill_slice
    core0_fill_beat core0_fill_data
    core1_req_valid core1_req_ready core1_req_data core1_rsp_valid core1_rsp_ready core1_rsp_tag
    core1_rsp_hit core1_rsp_slice core1_fill_valid core1_fill_ready core1_fill_tensor core1_fill_slice
    core1_fill_beat core1_fill_data
    clk
    core2_req_valid core2_req_ready core2_req_data core2_rsp_valid core2_rsp_ready core2_rsp_tag
    core2_rsp_hit core2_rsp_slice core2_fill_valid core2_fill_ready core2_fill_tensor core2_fill_slice
    core2_fill_beat core2_fill_data
    core3_req_valid core3_req_ready core3_req_data core3_rsp_valid core3_rsp_ready core3_rsp_tag
    core3_rsp_hit core3_rsp_slice core3_fill_valid core3_fill_ready core3_fill_tensor core3_fill_slice
    core3_fill_beat core3_fill_data
    l2w_valid l2w_ready l2w_addr l2w_data
    desc_valid desc_ready desc_data
  }
  left {
    rst_n
    hclk hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
    ahb_hreadyout ahb_hrdata ahb_hresp ahb_irq
    scan_clk scan_mode scan_en scan_in scan_out
  }
}
