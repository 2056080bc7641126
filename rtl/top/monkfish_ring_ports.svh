// Ports of the record ring, shared by monkfish_ring and monkfish_ring_wide.
  // Clocks and resets
  input  logic         ring_clk,
  input  logic         fab_clk,
  input  logic         tck,
  input  logic         ring_rst_n,
  input  logic         fab_rst_n,
  input  logic         trst_n,

  // Engine 0
  input  logic [255:0] eng0_in_tdata,
  input  logic         eng0_in_tvalid,
  output logic         eng0_in_tready,
  output logic [255:0] eng0_out_tdata,
  output logic         eng0_out_tvalid,
  input  logic         eng0_out_tready,

  // Engine 1
  input  logic [255:0] eng1_in_tdata,
  input  logic         eng1_in_tvalid,
  output logic         eng1_in_tready,
  output logic [255:0] eng1_out_tdata,
  output logic         eng1_out_tvalid,
  input  logic         eng1_out_tready,

  // Engine 2
  input  logic [255:0] eng2_in_tdata,
  input  logic         eng2_in_tvalid,
  output logic         eng2_in_tready,
  output logic [255:0] eng2_out_tdata,
  output logic         eng2_out_tvalid,
  input  logic         eng2_out_tready,

  // Engine 3
  input  logic [255:0] eng3_in_tdata,
  input  logic         eng3_in_tvalid,
  output logic         eng3_in_tready,
  output logic [255:0] eng3_out_tdata,
  output logic         eng3_out_tvalid,
  input  logic         eng3_out_tready,

  // Engine 4
  input  logic [255:0] eng4_in_tdata,
  input  logic         eng4_in_tvalid,
  output logic         eng4_in_tready,
  output logic [255:0] eng4_out_tdata,
  output logic         eng4_out_tvalid,
  input  logic         eng4_out_tready,

  // Engine 5
  input  logic [255:0] eng5_in_tdata,
  input  logic         eng5_in_tvalid,
  output logic         eng5_in_tready,
  output logic [255:0] eng5_out_tdata,
  output logic         eng5_out_tvalid,
  input  logic         eng5_out_tready,

  // Engine 6
  input  logic [255:0] eng6_in_tdata,
  input  logic         eng6_in_tvalid,
  output logic         eng6_in_tready,
  output logic [255:0] eng6_out_tdata,
  output logic         eng6_out_tvalid,
  input  logic         eng6_out_tready,

  // Engine 7
  input  logic [255:0] eng7_in_tdata,
  input  logic         eng7_in_tvalid,
  output logic         eng7_in_tready,
  output logic [255:0] eng7_out_tdata,
  output logic         eng7_out_tvalid,
  input  logic         eng7_out_tready,


  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test access port
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  // Scan
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
