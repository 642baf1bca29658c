module inr_csr (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic request_async,
  input  logic request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic acknowledge,
  output logic [31:0] response_rdata,
  output logic response_error,
  input  logic core_ready,
  output logic core_ready_out,
  output logic scanner_enable,
  output logic [15:0] timeout,
  output logic table_request,
  output logic table_write,
  output logic [7:0] table_tree,
  output logic [63:0] table_wdata,
  input  logic table_done,
  input  logic table_error,
  input  logic [63:0] table_rdata,
  input  logic [1:0] count_beat,
  input  logic count_result,
  input  logic [1:0] count_record_valid,
  input  logic [2:0] count_record_kind [2]
);

  localparam logic [31:0] ID_VALUE = 32'h494E_5201;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_TREE_INDEX = 12'h010;
  localparam logic [11:0] ADDR_TREE_LO = 12'h014;
  localparam logic [11:0] ADDR_TREE_HI = 12'h018;
  localparam logic [11:0] ADDR_TREE_CMD = 12'h01C;

  localparam logic [31:0] COMMAND_COMMIT = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;

  localparam int COUNTERS = 8;
  localparam int COUNT_BEAT0 = 0;
  localparam int COUNT_BEAT1 = 1;
  localparam int COUNT_RESULT = 2;
  localparam int COUNT_ACK = 3;
  localparam int COUNT_DUP = 4;
  localparam int COUNT_LATE = 5;
  localparam int COUNT_NACK = 6;
  localparam int COUNT_ABORT = 7;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TABLE,
    STATE_ACK
  } state_e;

  state_e state;
  logic request;
  logic serve;
  logic abandoned;
  logic table_finish;
  logic table_answer;
  logic start_table;
  logic commit_pending;
  logic [7:0] tree_index;
  logic [31:0] tree_low;
  logic [31:0] tree_high;
  logic [31:0] read_value;
  logic read_valid;
  logic write_valid;
  logic [31:0] count [COUNTERS];
  logic [1:0] count_step [COUNTERS];
  logic [1:0] record_ack;
  logic [1:0] record_dup;
  logic [1:0] record_late;
  logic [1:0] record_nack;
  logic [1:0] record_abort;
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // request synchronizer
  inr_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request_async),
    .sync_out(request)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_out <= 1'b0;
    end else begin
      core_ready_out <= core_ready;
    end
  end

  // access decode
  assign serve = state == STATE_IDLE && request && core_ready_out;

  always_comb begin
    read_value = '0;
    read_valid = 1'b1;
    write_valid = 1'b0;
    case (request_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {31'd0, scanner_enable};
        write_valid = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {30'd0, commit_pending, core_ready_out};
      end
      ADDR_TIMEOUT: begin
        read_value = {16'd0, timeout};
        write_valid = 1'b1;
      end
      ADDR_TREE_INDEX: begin
        read_value = {24'd0, tree_index};
        write_valid = 1'b1;
      end
      ADDR_TREE_LO: begin
        read_value = tree_low;
        write_valid = 1'b1;
      end
      ADDR_TREE_HI: begin
        read_value = tree_high;
        write_valid = 1'b1;
      end
      ADDR_TREE_CMD: begin
        read_valid = 1'b0;
        write_valid = request_wdata == COMMAND_COMMIT || request_wdata == COMMAND_READ;
      end
      default: begin
        if (request_addr[11:5] == 7'd2 && request_addr[1:0] == 2'd0) begin
          read_value = count[request_addr[4:2]];
        end else begin
          read_valid = 1'b0;
        end
      end
    endcase
  end

  assign start_table = serve && request_write && request_addr == ADDR_TREE_CMD && write_valid;

  assign table_finish = state == STATE_TABLE && table_done;

  // a transfer given up by a reset of the bus side is finished here but never acknowledged
  assign table_answer = table_finish && request && !abandoned;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
      table_request <= 1'b0;
      table_write <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_table) begin
            table_request <= 1'b1;
            table_write <= request_wdata == COMMAND_COMMIT;
            abandoned <= 1'b0;
            state <= STATE_TABLE;
          end else if (serve) begin
            acknowledge <= 1'b1;
            state <= STATE_ACK;
          end
        end

        STATE_TABLE: begin
          if (!request) begin
            abandoned <= 1'b1;
          end
          if (table_answer) begin
            table_request <= 1'b0;
            acknowledge <= 1'b1;
            state <= STATE_ACK;
          end else if (table_finish) begin
            table_request <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        STATE_ACK: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // response, held while acknowledge is up
  // no reset, so that a reset of this side alone never changes a response being sampled
  always_ff @(posedge clk) begin
    if (serve && !start_table) begin
      response_rdata <= request_write ? 32'd0 : read_value;
      response_error <= request_write ? !write_valid : !read_valid;
    end else if (table_answer) begin
      response_rdata <= 32'd0;
      response_error <= table_error;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanner_enable <= 1'b0;
      timeout <= '0;
      tree_index <= '0;
      tree_low <= '0;
      tree_high <= '0;
      commit_pending <= 1'b0;
    end else begin
      if (serve && request_write) begin
        case (request_addr)
          ADDR_CTRL: begin
            scanner_enable <= request_wdata[0];
          end
          ADDR_TIMEOUT: begin
            timeout <= request_wdata[15:0];
          end
          ADDR_TREE_INDEX: begin
            tree_index <= request_wdata[7:0];
          end
          ADDR_TREE_LO: begin
            tree_low <= request_wdata;
            commit_pending <= 1'b1;
          end
          ADDR_TREE_HI: begin
            tree_high <= request_wdata;
            commit_pending <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      if (table_finish && !table_error) begin
        commit_pending <= 1'b0;
        if (!table_write) begin
          tree_low <= table_rdata[31:0];
          tree_high <= table_rdata[63:32];
        end
      end
    end
  end

  assign table_tree = tree_index;
  assign table_wdata = {tree_high, tree_low};

  // event counters
  // events are registered once before the add to keep the head's paths short
  always_comb begin
    record_ack = '0;
    record_dup = '0;
    record_late = '0;
    record_nack = '0;
    record_abort = '0;
    for (int r = 0; r < 2; r++) begin
      if (count_record_valid[r]) begin
        case (inr_pkg::rsp_kind_e'(count_record_kind[r]))
          inr_pkg::RSP_ACK: record_ack = record_ack + 2'd1;
          inr_pkg::RSP_DUP: record_dup = record_dup + 2'd1;
          inr_pkg::RSP_LATE: record_late = record_late + 2'd1;
          inr_pkg::RSP_NACK_BUSY,
          inr_pkg::RSP_NACK_EPOCH,
          inr_pkg::RSP_NACK_TREE: record_nack = record_nack + 2'd1;
          inr_pkg::RSP_ABORT: record_abort = record_abort + 2'd1;
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_step[i] <= '0;
      end
    end else begin
      count_step[COUNT_BEAT0] <= {1'b0, count_beat[0]};
      count_step[COUNT_BEAT1] <= {1'b0, count_beat[1]};
      count_step[COUNT_RESULT] <= {1'b0, count_result};
      count_step[COUNT_ACK] <= record_ack;
      count_step[COUNT_DUP] <= record_dup;
      count_step[COUNT_LATE] <= record_late;
      count_step[COUNT_NACK] <= record_nack;
      count_step[COUNT_ABORT] <= record_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= count[i] + 32'(count_step[i]);
      end
    end
  end

endmodule
