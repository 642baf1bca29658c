module inr_apb (
  input  logic pclk,
  input  logic presetn,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic core_ready_async,
  output logic request,
  output logic request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic acknowledge_async,
  input  logic [31:0] response_rdata,
  input  logic response_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_BUSY,
    STATE_DONE
  } state_e;

  state_e state;
  logic core_ready;
  logic acknowledge;
  logic ready;
  logic [1:0] startup;
  logic pending;
  logic launch;

  // crossing synchronizers
  inr_sync u_core_ready_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(core_ready_async),
    .sync_out(core_ready)
  );

  inr_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .async_in(acknowledge_async),
    .sync_out(acknowledge)
  );

  // an access phase counts too, since its setup cycle can fall inside the bus reset
  assign pending = (state == STATE_IDLE || state == STATE_WAIT) && psel;

  // a new request waits until the acknowledge of the last one is seen low
  assign launch = presetn && pending && startup == 2'd0 && core_ready && !acknowledge;

  // transfer control
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      startup <= 2'd2;
      ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      if (startup != 2'd0) begin
        startup <= startup - 2'd1;
      end

      case (state)
        STATE_IDLE,
        STATE_WAIT: begin
          // the synchronizers hold no sample of the core side for two cycles after reset
          if (pending && startup != 2'd0) begin
            state <= STATE_WAIT;
          end else if (pending && !core_ready) begin
            ready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= STATE_DONE;
          end else if (launch) begin
            request <= 1'b1;
            state <= STATE_BUSY;
          end else if (pending) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_BUSY: begin
          if (acknowledge) begin
            ready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_rdata;
            request <= 1'b0;
            state <= STATE_DONE;
          end else if (!core_ready) begin
            // a core reset under the request ends the transfer with an error
            ready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            request <= 1'b0;
            state <= STATE_DONE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // request payload, held while request is up
  // no reset, because a reset of this side alone must not change what the core side may still
  // be sampling
  always_ff @(posedge pclk) begin
    if (launch) begin
      request_write <= pwrite;
      request_addr <= paddr;
      request_wdata <= pwdata;
    end
  end

  assign pready = ready && presetn && penable;

endmodule
