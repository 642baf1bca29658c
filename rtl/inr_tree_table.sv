module inr_tree_table
  import inr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic sweep_done,

  // lookup of the beat that holds stage 2 in the next cycle
  input  logic lookup_valid,
  input  logic [7:0] lookup_tree,
  output logic lookup_ok,

  // register reads, served in a cycle the lookups leave this sram idle
  input  logic read_request,
  input  logic [7:0] read_tree,
  output logic read_done,

  // entry of the last read, with writes in flight applied
  output logic [63:0] entry,

  // writes to both copies, presented for one cycle
  input  logic write_valid,
  input  logic [7:0] write_tree,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  localparam int READ_PATIENCE = 16;

  // reset sweep, one address of both srams a cycle
  logic sweeping;
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_done = !sweeping;

  // read port: lookups first, a waiting register read takes a cycle after 16.
  // both srams share one address and one entry register, so a register read
  // waits for a cycle with no lookup at all, not only none in its own half
  logic [4:0] read_wait;
  logic read_conflict;
  logic read_grant;
  logic [7:0] read_address;
  logic read_enable;

  assign read_conflict = lookup_valid;
  assign read_grant = read_request && !read_done && (!read_conflict || (read_wait == 5'(READ_PATIENCE)));
  assign read_address = read_grant ? read_tree : lookup_tree;
  assign read_enable = read_grant || lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
      read_done <= 1'b0;
      lookup_ok <= 1'b0;
    end else begin
      if (read_grant || !read_request) begin
        read_wait <= '0;
      end else if (read_wait != 5'(READ_PATIENCE)) begin
        read_wait <= read_wait + 5'd1;
      end
      read_done <= read_grant;
      lookup_ok <= lookup_valid && !(read_grant && read_conflict);
    end
  end

  // two srams, trees 0-127 and 128-255
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic low_write;
  logic high_write;
  logic [6:0] write_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;

  assign low_write = sweeping || (write_valid && !write_tree[7]);
  assign high_write = sweeping || (write_valid && write_tree[7]);
  assign write_address = sweeping ? sweep_address : write_tree[6:0];
  assign sram_write_data = sweeping ? 64'd0 : write_data;
  assign sram_write_mask = sweeping ? {64{1'b1}} : write_mask;

  inr_sram_1r1w u_low (
    .clk(clk),
    .read_enable(read_enable && !read_address[7]),
    .read_address(read_address[6:0]),
    .read_data(low_data),
    .write_enable(low_write),
    .write_address(write_address),
    .write_data(sram_write_data),
    .write_mask(sram_write_mask)
  );

  inr_sram_1r1w u_high (
    .clk(clk),
    .read_enable(read_enable && read_address[7]),
    .read_address(read_address[6:0]),
    .read_data(high_data),
    .write_enable(high_write),
    .write_address(write_address),
    .write_data(sram_write_data),
    .write_mask(sram_write_mask)
  );

  // bypass: the write committed at this edge was missed by the read, and the
  // write presented now is dated before the lookup decides
  logic [7:0] read_tree_q;
  logic last_valid;
  logic [7:0] last_tree;
  logic [63:0] last_data;
  logic [63:0] last_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_tree_q <= read_address;
    end
    if (write_valid) begin
      last_tree <= write_tree;
      last_data <= write_data;
      last_mask <= write_mask;
    end
  end

  logic [63:0] stored;
  logic [63:0] after_last;

  assign stored = read_tree_q[7] ? high_data : low_data;
  assign after_last = (last_valid && (last_tree == read_tree_q)) ? ((stored & ~last_mask) | (last_data & last_mask)) : stored;
  assign entry = (write_valid && (write_tree == read_tree_q)) ? ((after_last & ~write_mask) | (write_data & write_mask)) : after_last;

endmodule
