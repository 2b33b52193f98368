// Register access decode for the subsystem units and the global block.
module psx_regs #(
  parameter logic [31:0] IDENT   = 32'h5053_5831,  // "PSX1"
  parameter logic [31:0] VERSION = 32'h0001_0000
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // Targets: 0 queue manager, 1-2 schedulers, 3-4 lines, 5-12 clients, 13 trace
  output logic [13:0]      cfg_req,
  output logic             cfg_we,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [13:0]      cfg_ack,
  input  logic [13:0][31:0] cfg_rdata
);

  localparam logic [31:0] TIMEOUT_DATA = 32'hBAD0_BAD0;

  // TARGET DECODE
  function automatic int target_of(input logic [3:0] block, input logic [2:0] port);
    case (block)
      4'h1:    return 0;
      4'h2:    return 1;
      4'h3:    return 2;
      4'h4:    return 3;
      4'h5:    return 4;
      4'h6:    return 5 + int'(port);
      4'h8:    return 13;
      default: return -1;
    endcase
  endfunction

  logic        busy;
  logic [3:0]  busy_target;
  logic [5:0]  wait_count;
  logic [31:0] scratch;
  logic        timeout_sticky;
  logic [15:0] timeout_addr;
  logic [15:0] pending_addr;

  // ACCESS SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      busy_target    <= '0;
      wait_count     <= '0;
      cfg_req        <= '0;
      cfg_we         <= 1'b0;
      cfg_addr       <= '0;
      cfg_wdata      <= '0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      scratch        <= '0;
      timeout_sticky <= 1'b0;
      timeout_addr   <= '0;
      pending_addr   <= '0;
    end else begin
      cfg_req <= '0;
      reg_ack <= 1'b0;

      if (reg_req && !busy) begin
        int target;
        target = target_of(reg_addr[15:12], reg_addr[10:8]);
        if (target < 0) begin
          // Global block and unmapped space answer at once
          reg_ack   <= 1'b1;
          reg_rdata <= '0;
          if (reg_addr[15:12] == 4'h0) begin
            case (reg_addr[11:0])
              12'h000: reg_rdata <= IDENT;
              12'h001: reg_rdata <= VERSION;
              12'h002: begin
                reg_rdata <= scratch;
                if (reg_we) scratch <= reg_wdata;
              end
              12'h003: begin
                reg_rdata <= {15'd0, timeout_sticky, timeout_addr};
                if (reg_we && reg_wdata[16]) timeout_sticky <= 1'b0;
              end
              default: ;
            endcase
          end
        end else begin
          busy                <= 1'b1;
          busy_target         <= 4'(target);
          wait_count          <= '0;
          cfg_req[target]     <= 1'b1;
          cfg_we              <= reg_we;
          cfg_addr            <= reg_addr[11:0];
          cfg_wdata           <= reg_wdata;
          pending_addr        <= reg_addr;
        end
      end else if (busy) begin
        wait_count <= wait_count + 6'd1;
        if (cfg_ack[busy_target]) begin
          busy      <= 1'b0;
          reg_ack   <= 1'b1;
          reg_rdata <= cfg_rdata[busy_target];
        end else if (wait_count == 6'd63) begin
          busy           <= 1'b0;
          reg_ack        <= 1'b1;
          reg_rdata      <= TIMEOUT_DATA;
          timeout_sticky <= 1'b1;
          timeout_addr   <= pending_addr;
        end
      end
    end
  end

endmodule
