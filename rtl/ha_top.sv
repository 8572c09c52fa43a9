// ============================================================================
// ha_top.sv : Baroghil-HA top, steering and merge around eight slices
// ============================================================================

module ha_top
  import ha_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_reg,
  input  logic                   clk_scan,
  input  logic                   rst_core_n,
  input  logic                   rst_reg_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   mesh_req_valid,
  input  logic [REQ_W-1:0]       mesh_req_data,
  output logic                   mesh_req_credit,
  input  logic                   mesh_rsp0_valid,
  input  logic [RSP_W-1:0]       mesh_rsp0_data,
  output logic                   mesh_rsp0_credit,
  input  logic                   mesh_rsp1_valid,
  input  logic [RSP_W-1:0]       mesh_rsp1_data,
  output logic                   mesh_rsp1_credit,
  output logic                   mesh_cmp_valid,
  output logic [CMP_W-1:0]       mesh_cmp_data,
  input  logic                   mesh_cmp_credit,
  output logic                   mesh_mem_valid,
  output logic [MEM_W-1:0]       mesh_mem_data,
  input  logic                   mesh_mem_credit,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [REG_ADDR_W-1:0]  reg_addr,
  input  logic [REG_DATA_W-1:0]  reg_wdata,
  output logic                   reg_ack,
  output logic [REG_DATA_W-1:0]  reg_rdata
);

  // ---------------------------------------------------------------- clock roots
  logic clk_core_root;
  logic clk_reg_root;

  ha_clk_mux u_clk_mux_core (
    .clk_in    (clk_core),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_core_root)
  );

  // In test mode the register domain takes clk_scan from the core root, so
  // that its tree can branch off the core tree beside the crossing. Both
  // domains then share most of their clock path in capture, and the hold
  // of the paths between them does not carry the derates of two trees.
  ha_clk_mux u_clk_mux_reg (
    .clk_in    (clk_reg),
    .clk_scan  (clk_core_root),
    .test_mode (test_mode),
    .clk_out   (clk_reg_root)
  );

  // ---------------------------------------------------------------- reset synchronizers
  logic rst_core_sync_n;
  logic rst_reg_sync_n;

  ha_rst_sync u_rst_sync_core (
    .clk       (clk_core_root),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  ha_rst_sync u_rst_sync_reg (
    .clk       (clk_reg_root),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // ---------------------------------------------------------------- slice connections
  logic [SLICES-1:0]                  slice_req_valid;
  logic [SLICES-1:0][SLICE_REQ_W-1:0] slice_req_data;
  logic [SLICES-1:0]                  slice_rsp_valid;
  logic [SLICES-1:0][SLICE_RSP_W-1:0] slice_rsp_data;
  logic [SLICES-1:0]                  slice_cmp_valid;
  logic [SLICES-1:0][SLICE_CMP_W-1:0] slice_cmp_data;
  logic [SLICES-1:0]                  slice_cmp_credit;
  logic [SLICES-1:0]                  slice_mem_valid;
  logic [SLICES-1:0][SLICE_MEM_W-1:0] slice_mem_data;
  logic [SLICES-1:0]                  slice_mem_credit;
  logic [SLICES-1:0]                  slice_busy;
  logic [SLICES-1:0][ERROR_W-1:0]     slice_error_set;
  logic [SLICES-1:0]                  slice_count_req;
  logic [SLICES-1:0]                  slice_count_cmp;
  logic                               enable;
  logic [NODES-1:0]                   participants;
  logic                               request_valid;
  logic [1:0]                         request_type;
  logic [NODE_W-1:0]                  request_node;

  // ---------------------------------------------------------------- steering
  ha_steer u_steer (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .enable           (enable),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_data    (mesh_req_data[SLICE_REQ_W-1:0]),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_rsp0_valid  (mesh_rsp0_valid),
    .mesh_rsp0_data   (mesh_rsp0_data[SLICE_RSP_W-1:0]),
    .mesh_rsp0_credit (mesh_rsp0_credit),
    .mesh_rsp1_valid  (mesh_rsp1_valid),
    .mesh_rsp1_data   (mesh_rsp1_data[SLICE_RSP_W-1:0]),
    .mesh_rsp1_credit (mesh_rsp1_credit),
    .slice_req_valid  (slice_req_valid),
    .slice_req_data   (slice_req_data),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_data   (slice_rsp_data),
    .req_pin_valid    (request_valid),
    .request_type     (request_type),
    .request_node     (request_node)
  );

  // ---------------------------------------------------------------- slices
  ha_slice u_slice0 (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .cfg_participants (participants),
    .req_valid        (slice_req_valid[0]),
    .req_data         (slice_req_data[0]),
    .rsp_valid        (slice_rsp_valid[0]),
    .rsp_data         (slice_rsp_data[0]),
    .cmp_valid        (slice_cmp_valid[0]),
    .cmp_data         (slice_cmp_data[0]),
    .cmp_credit       (slice_cmp_credit[0]),
    .mem_valid        (slice_mem_valid[0]),
    .mem_data         (slice_mem_data[0]),
    .mem_credit       (slice_mem_credit[0]),
    .busy             (slice_busy[0]),
    .error_set        (slice_error_set[0]),
    .count_req        (slice_count_req[0]),
    .count_cmp        (slice_count_cmp[0])
  );

  ha_slice u_slice1 (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .cfg_participants (participants),
    .req_valid        (slice_req_valid[1]),
    .req_data         (slice_req_data[1]),
    .rsp_valid        (slice_rsp_valid[1]),
    .rsp_data         (slice_rsp_data[1]),
    .cmp_valid        (slice_cmp_valid[1]),
    .cmp_data         (slice_cmp_data[1]),
    .cmp_credit       (slice_cmp_credit[1]),
    .mem_valid        (slice_mem_valid[1]),
    .mem_data         (slice_mem_data[1]),
    .mem_credit       (slice_mem_credit[1]),
    .busy             (slice_busy[1]),
    .error_set        (slice_error_set[1]),
    .count_req        (slice_count_req[1]),
    .count_cmp        (slice_count_cmp[1])
  );

  ha_slice u_slice2 (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .cfg_participants (participants),
    .req_valid        (slice_req_valid[2]),
    .req_data         (slice_req_data[2]),
    .rsp_valid        (slice_rsp_valid[2]),
    .rsp_data         (slice_rsp_data[2]),
    .cmp_valid        (slice_cmp_valid[2]),
    .cmp_data         (slice_cmp_data[2]),
    .cmp_credit       (slice_cmp_credit[2]),
    .mem_valid        (slice_mem_valid[2]),
    .mem_data         (slice_mem_data[2]),
    .mem_credit       (slice_mem_credit[2]),
    .busy             (slice_busy[2]),
    .error_set        (slice_error_set[2]),
    .count_req        (slice_count_req[2]),
    .count_cmp        (slice_count_cmp[2])
  );

  ha_slice u_slice3 (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .cfg_participants (participants),
    .req_valid        (slice_req_valid[3]),
    .req_data         (slice_req_data[3]),
    .rsp_valid        (slice_rsp_valid[3]),
    .rsp_data         (slice_rsp_data[3]),
    .cmp_valid        (slice_cmp_valid[3]),
    .cmp_data         (slice_cmp_data[3]),
    .cmp_credit       (slice_cmp_credit[3]),
    .mem_valid        (slice_mem_valid[3]),
    .mem_data         (slice_mem_data[3]),
    .mem_credit       (slice_mem_credit[3]),
    .busy             (slice_busy[3]),
    .error_set        (slice_error_set[3]),
    .count_req        (slice_count_req[3]),
    .count_cmp        (slice_count_cmp[3])
  );

  ha_slice u_slice4 (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .cfg_participants (participants),
    .req_valid        (slice_req_valid[4]),
    .req_data         (slice_req_data[4]),
    .rsp_valid        (slice_rsp_valid[4]),
    .rsp_data         (slice_rsp_data[4]),
    .cmp_valid        (slice_cmp_valid[4]),
    .cmp_data         (slice_cmp_data[4]),
    .cmp_credit       (slice_cmp_credit[4]),
    .mem_valid        (slice_mem_valid[4]),
    .mem_data         (slice_mem_data[4]),
    .mem_credit       (slice_mem_credit[4]),
    .busy             (slice_busy[4]),
    .error_set        (slice_error_set[4]),
    .count_req        (slice_count_req[4]),
    .count_cmp        (slice_count_cmp[4])
  );

  ha_slice u_slice5 (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .cfg_participants (participants),
    .req_valid        (slice_req_valid[5]),
    .req_data         (slice_req_data[5]),
    .rsp_valid        (slice_rsp_valid[5]),
    .rsp_data         (slice_rsp_data[5]),
    .cmp_valid        (slice_cmp_valid[5]),
    .cmp_data         (slice_cmp_data[5]),
    .cmp_credit       (slice_cmp_credit[5]),
    .mem_valid        (slice_mem_valid[5]),
    .mem_data         (slice_mem_data[5]),
    .mem_credit       (slice_mem_credit[5]),
    .busy             (slice_busy[5]),
    .error_set        (slice_error_set[5]),
    .count_req        (slice_count_req[5]),
    .count_cmp        (slice_count_cmp[5])
  );

  ha_slice u_slice6 (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .cfg_participants (participants),
    .req_valid        (slice_req_valid[6]),
    .req_data         (slice_req_data[6]),
    .rsp_valid        (slice_rsp_valid[6]),
    .rsp_data         (slice_rsp_data[6]),
    .cmp_valid        (slice_cmp_valid[6]),
    .cmp_data         (slice_cmp_data[6]),
    .cmp_credit       (slice_cmp_credit[6]),
    .mem_valid        (slice_mem_valid[6]),
    .mem_data         (slice_mem_data[6]),
    .mem_credit       (slice_mem_credit[6]),
    .busy             (slice_busy[6]),
    .error_set        (slice_error_set[6]),
    .count_req        (slice_count_req[6]),
    .count_cmp        (slice_count_cmp[6])
  );

  ha_slice u_slice7 (
    .clk              (clk_core_root),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .cfg_participants (participants),
    .req_valid        (slice_req_valid[7]),
    .req_data         (slice_req_data[7]),
    .rsp_valid        (slice_rsp_valid[7]),
    .rsp_data         (slice_rsp_data[7]),
    .cmp_valid        (slice_cmp_valid[7]),
    .cmp_data         (slice_cmp_data[7]),
    .cmp_credit       (slice_cmp_credit[7]),
    .mem_valid        (slice_mem_valid[7]),
    .mem_data         (slice_mem_data[7]),
    .mem_credit       (slice_mem_credit[7]),
    .busy             (slice_busy[7]),
    .error_set        (slice_error_set[7]),
    .count_req        (slice_count_req[7]),
    .count_cmp        (slice_count_cmp[7])
  );

  // ---------------------------------------------------------------- top scan chains
  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // ---------------------------------------------------------------- output merge
  ha_out_merge #(
    .DATA_W    (SLICE_CMP_W),
    .MESH_W    (CMP_W),
    .SLICE_LSB (CMP_SLICE_LSB)
  ) u_merge_cmp (
    .clk          (clk_core_root),
    .rst_n        (rst_core_sync_n),
    .slice_valid  (slice_cmp_valid),
    .slice_data   (slice_cmp_data),
    .slice_credit (slice_cmp_credit),
    .mesh_valid   (mesh_cmp_valid),
    .mesh_data    (mesh_cmp_data),
    .mesh_credit  (mesh_cmp_credit)
  );

  ha_out_merge #(
    .DATA_W    (SLICE_MEM_W),
    .MESH_W    (MEM_W),
    .SLICE_LSB (MEM_SLICE_LSB)
  ) u_merge_mem (
    .clk          (clk_core_root),
    .rst_n        (rst_core_sync_n),
    .slice_valid  (slice_mem_valid),
    .slice_data   (slice_mem_data),
    .slice_credit (slice_mem_credit),
    .mesh_valid   (mesh_mem_valid),
    .mesh_data    (mesh_mem_data),
    .mesh_credit  (mesh_mem_credit)
  );

  // ---------------------------------------------------------------- register port
  logic                  access_valid;
  logic                  access_write;
  logic [REG_ADDR_W-1:2] access_addr;
  logic [REG_DATA_W-1:0] access_wdata;
  logic [REG_DATA_W-1:0] access_rdata;

  ha_reg_cdc u_reg_cdc (
    .reg_clk         (clk_reg_root),
    .rst_reg_sync_n  (rst_reg_sync_n),
    .core_clk        (clk_core_root),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_core_n      (rst_core_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr[REG_ADDR_W-1:2]),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata)
  );

  ha_regs u_regs (
    .clk             (clk_core_root),
    .rst_n           (rst_core_sync_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .slice_busy      (slice_busy),
    .slice_error_set (slice_error_set),
    .slice_count_req (slice_count_req),
    .slice_count_cmp (slice_count_cmp),
    .request_valid   (request_valid),
    .request_type    (request_type),
    .request_node    (request_node),
    .enable          (enable),
    .participants    (participants)
  );

endmodule
