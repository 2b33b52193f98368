// Host command interpreter that turns request bytes into register accesses.
module host_cmd #(
  parameter int STALE_CYCLES = 65535     // partial request dropped after this idle time
) (
  input  logic        clk,               // usb_clk
  input  logic        rst_n,

  // REQUEST BYTES
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_data,

  // RESPONSE BYTES
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_flush,

  // REGISTER ACCESS
  output logic        acc_start,         // one-cycle pulse
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,          // one-cycle pulse
  input  logic        acc_error,         // valid with done
  input  logic [31:0] acc_rdata
);

  localparam logic [7:0] REQUEST_SYNC  = 8'hA5;
  localparam logic [7:0] RESPONSE_SYNC = 8'h5A;
  localparam logic [7:0] OP_NOP        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_BURST      = 8'h03;  // incrementing address
  localparam logic [7:0] OP_BURST_FIX  = 8'h04;  // same address, for FIFO ports
  localparam logic [7:0] ST_BUS_ERROR  = 8'h01;
  localparam logic [7:0] ST_BAD_OP     = 8'h02;

  typedef enum logic [2:0] {HUNT, OPCODE, ARGS, ACCESS, WAIT, SEND, STATUS} state_t;
  state_t state, after_send;

  logic [7:0]  opcode;
  logic [47:0] args;
  logic [2:0]  args_left;
  logic [16:0] words_after;           // burst words after this one, all ones when idle
  logic [7:0]  status;
  logic [55:0] out_bytes;             // sent from the top byte
  logic [2:0]  out_left;
  logic [15:0] stale;

  assign rx_ready = state == HUNT || state == OPCODE || state == ARGS;
  assign tx_valid = state == SEND;
  assign tx_data  = out_bytes[55:48];

  // ARGUMENT FIELDS
  logic [15:0] arg_addr;
  logic [15:0] arg_count;

  assign arg_addr  = args[31:16];
  assign arg_count = args[15:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= HUNT;
      after_send <= HUNT;
      opcode     <= '0;
      args       <= '0;
      args_left  <= '0;
      words_after <= '1;
      status     <= '0;
      out_bytes  <= '0;
      out_left   <= '0;
      stale      <= '0;
      acc_start  <= 1'b0;
      acc_we     <= 1'b0;
      acc_addr   <= '0;
      acc_wdata  <= '0;
      tx_flush   <= 1'b0;
    end else begin
      acc_start <= 1'b0;
      tx_flush  <= 1'b0;

      // Stale request, so hunt for the next sync byte
      if ((state == OPCODE || state == ARGS) && !rx_valid) begin
        if (stale == 16'(STALE_CYCLES)) state <= HUNT;
        else                            stale <= stale + 16'd1;
      end else begin
        stale <= '0;
      end

      case (state)
        HUNT:
          if (rx_valid && rx_data == REQUEST_SYNC) state <= OPCODE;

        OPCODE:
          if (rx_valid) begin
            opcode <= rx_data;
            status <= '0;
            case (rx_data)
              OP_NOP: begin
                out_bytes  <= {RESPONSE_SYNC, OP_NOP, 8'h00, 32'h0};
                out_left   <= 3'd3;
                after_send <= HUNT;
                state      <= SEND;
              end
              OP_WRITE: begin
                args_left <= 3'd6;
                state     <= ARGS;
              end
              OP_READ: begin
                args_left <= 3'd2;
                state     <= ARGS;
              end
              OP_BURST, OP_BURST_FIX: begin
                args_left <= 3'd4;
                state     <= ARGS;
              end
              default: begin
                out_bytes  <= {RESPONSE_SYNC, rx_data, ST_BAD_OP, 32'h0};
                out_left   <= 3'd3;
                after_send <= HUNT;
                state      <= SEND;
              end
            endcase
          end

        ARGS:
          if (rx_valid) begin
            args      <= {args[39:0], rx_data};
            args_left <= args_left - 3'd1;
            if (args_left == 3'd1) begin
              if (opcode == OP_WRITE || opcode == OP_READ) begin
                state <= ACCESS;
              end else begin
                out_bytes  <= {RESPONSE_SYNC, opcode, 40'h0};
                out_left   <= 3'd2;
                after_send <= ACCESS;
                state      <= SEND;
              end
            end
          end

        ACCESS: begin
          acc_start <= 1'b1;
          acc_we    <= opcode == OP_WRITE;
          case (opcode)
            OP_WRITE: begin
              acc_addr  <= args[47:32];
              acc_wdata <= args[31:0];
            end
            OP_READ: begin
              acc_addr  <= args[15:0];
              acc_wdata <= '0;
            end
            default: begin
              // The burst walks its own address and count in args
              acc_addr   <= arg_addr;
              acc_wdata  <= '0;
              if (words_after == '1) words_after <= {1'b0, arg_count};
            end
          endcase
          state <= WAIT;
        end

        WAIT:
          if (acc_done) begin
            case (opcode)
              OP_WRITE: begin
                out_bytes  <= {RESPONSE_SYNC, OP_WRITE, acc_error ? ST_BUS_ERROR : 8'h00, 32'h0};
                out_left   <= 3'd3;
                after_send <= HUNT;
              end
              OP_READ: begin
                out_bytes  <= {RESPONSE_SYNC, OP_READ, acc_error ? ST_BUS_ERROR : 8'h00, acc_rdata};
                out_left   <= 3'd7;
                after_send <= HUNT;
              end
              default: begin
                out_bytes  <= {acc_rdata, 24'h0};
                out_left   <= 3'd4;
                if (acc_error) status <= ST_BUS_ERROR;
                words_after <= words_after - 17'd1;
                if (opcode == OP_BURST) args[31:16] <= arg_addr + 16'd1;
                after_send <= ACCESS;
                if (words_after == '0) after_send <= STATUS;
              end
            endcase
            state <= SEND;
          end

        SEND:
          if (tx_ready) begin
            out_bytes <= {out_bytes[47:0], 8'h00};
            out_left  <= out_left - 3'd1;
            if (out_left == 3'd1) begin
              state <= after_send;
              if (after_send == HUNT) tx_flush <= 1'b1;
            end
          end

        // A burst closes with its status byte
        STATUS: begin
          out_bytes  <= {status, 48'h0};
          out_left   <= 3'd1;
          after_send <= HUNT;
          state      <= SEND;
        end

        default: state <= HUNT;
      endcase
    end

endmodule
