// Deframer container buffer with cross-connect lookup, tag rewrite and admission.
module psx_qm_lrx
  import psx_pkg::*;
#(
  parameter logic PORT      = 1'b0,
  parameter bit   BLOCK_RAM = 1'b0    // beats in block RAM, not in a register file
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lrx_valid,
  input  logic         lrx_first,
  input  logic [255:0] lrx_data,
  input  logic         lrx_flush,

  // CROSS-CONNECT LOOKUP
  output logic         xc_req,
  output logic [7:0]   xc_tag,
  input  logic         xc_ack,
  input  logic [12:0]  xc_entry,

  // LINE-TO-LINE
  output logic         l2l_adm_req,
  output logic [8:0]   l2l_adm_qid,
  input  logic         l2l_adm_ack,
  input  logic         l2l_adm_ok,
  output logic         l2l_wr_req,
  output logic [8:0]   l2l_wr_qid,
  input  logic         l2l_wr_grant,

  // CLIENT-BOUND
  output logic         c_adm_req,
  output logic [8:0]   c_adm_qid,
  output logic         c_adm_sof,
  output logic         c_adm_eof,
  input  logic         c_adm_ack,
  input  logic         c_adm_ok,
  input  logic         c_adm_purge,
  output logic         c_wr_req,
  output logic [8:0]   c_wr_qid,
  output logic [2:0]   c_wr_client,
  output logic         c_wr_sof,
  output logic         c_wr_eof,
  output logic         c_wr_purge,
  input  logic         c_wr_grant,

  output logic [255:0] beat_out,
  output logic         busy,
  output logic         ev_no_xc,
  output logic         ev_overflow
);

  typedef enum logic [1:0] {D_DROP, D_LINE, D_CLIENT, D_PURGE} dest_t;
  typedef enum logic [2:0] {A_WAIT, A_LOOK, A_SEAL, A_LINE, A_CLIENT} admit_t;

  // INPUT REGISTER
  logic         in_valid, in_first;
  logic [255:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= lrx_valid;
      in_first <= lrx_first;
      in_data  <= lrx_data;
    end
  end

  // ENTRIES
  // Beats sit in a small RAM. The header fields of each entry are kept in
  // registers, and the rewrite stores only the new tag and check sequence,
  // because the other fields pass unchanged and the reserved bits go out as zero.
  logic [1:0][34:0] header;         // tag down to kind, as received
  logic [1:0][7:0]  new_tag;
  logic [1:0][15:0] new_hcs;
  logic [1:0][63:0] sealed;
  logic             buf_wr_en;
  logic [2:0]       buf_wr_addr;
  logic [2:0]       buf_rd_addr;
  logic [1:0]       stream_beat;
  logic [1:0]       used;
  logic [1:0]       full;
  logic [1:0]       decided;
  logic [1:0][1:0]  fill;
  dest_t [1:0]      dest;
  logic [1:0][8:0]  qid;
  logic [1:0][2:0]  client;
  logic [1:0]       sof, eof;
  logic             in_ptr, a_ptr, w_ptr;
  logic             discard;
  admit_t           a_state;
  logic [12:0]      xc_held;        // entry registered before the header is sealed
  logic             streaming;

  header_t a_header;
  logic [15:0]      a_hcs;          // check sequence after the tag rewrite
  assign a_header = header_t'({header[a_ptr], 29'd0});

  for (genvar e = 0; e < 2; e++) begin : g_sealed
    assign sealed[e] = {new_tag[e], header[e][26:0], 13'd0, new_hcs[e]};
  end

  if (BLOCK_RAM) begin : g_block
    // The block RAM's output register stands in for the beat register. The
    // entry being read is full, so no beat is written to it. The memory is
    // declared 512 deep, the block RAM's shape, because synthesis would turn
    // eight rows into distributed RAM.
    logic         buf_rd_en;
    logic         out_first;
    logic [255:0] ram_data;

    assign buf_rd_en = l2l_wr_grant || c_wr_grant || streaming;

    psx_sram_1r1w #(.WIDTH(256), .DEPTH(512), .NO_COLLISION(1)) u_buf (
      .clk     (clk),
      .wr_en   (buf_wr_en),
      .wr_addr ({6'd0, buf_wr_addr}),
      .wr_data (in_data),
      .rd_en   (buf_rd_en),
      .rd_addr ({6'd0, buf_rd_addr}),
      .rd_data (ram_data)
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) out_first <= 1'b0;
      else        out_first <= (l2l_wr_grant || c_wr_grant) && !streaming;

    assign beat_out = {out_first ? sealed[w_ptr] : ram_data[255:192], ram_data[191:0]};
  end else begin : g_regs
    logic [255:0] buf_rd_data;

    psx_regfile_1r1w #(.WIDTH(256), .DEPTH(8)) u_buf (
      .clk     (clk),
      .wr_en   (buf_wr_en),
      .wr_addr (buf_wr_addr),
      .wr_data (in_data),
      .rd_addr (buf_rd_addr),
      .rd_data (buf_rd_data)
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        beat_out <= '0;
      else if ((l2l_wr_grant || c_wr_grant) && !streaming)
        beat_out <= {sealed[w_ptr], buf_rd_data[191:0]};
      else if (streaming)
        beat_out <= buf_rd_data;
  end

  assign buf_wr_en   = in_valid && (in_first ? !used[in_ptr] : (!discard && used[in_ptr] && !full[in_ptr]));
  assign buf_wr_addr = {in_ptr, in_first ? 2'd0 : fill[in_ptr]};
  assign buf_rd_addr = {w_ptr, streaming ? stream_beat : 2'd0};

  always_comb begin
    header_t h;
    h     = a_header;
    h.tag = xc_held[7:0];
    h     = header_seal(h);
    a_hcs = h.hcs;
  end

  assign xc_req  = a_state == A_LOOK;
  assign xc_tag  = a_header.tag;
  assign busy    = used != 2'b00;

  assign l2l_adm_req = a_state == A_LINE;
  assign l2l_adm_qid = qid[a_ptr];
  assign c_adm_req   = a_state == A_CLIENT;
  assign c_adm_qid   = qid[a_ptr];
  assign c_adm_sof   = sof[a_ptr];
  assign c_adm_eof   = eof[a_ptr];

  logic completing;
  assign completing = in_valid && !in_first && !discard && used[in_ptr] && !full[in_ptr] &&
                      fill[in_ptr] == 2'd3;

  logic write_ready;
  assign write_ready = used[w_ptr] && decided[w_ptr] && !streaming;

  assign l2l_wr_req  = write_ready && dest[w_ptr] == D_LINE && !l2l_wr_grant;
  assign l2l_wr_qid  = qid[w_ptr];
  assign c_wr_req    = write_ready && (dest[w_ptr] == D_CLIENT || dest[w_ptr] == D_PURGE) && !c_wr_grant;
  assign c_wr_purge  = dest[w_ptr] == D_PURGE;
  assign c_wr_qid    = qid[w_ptr];
  assign c_wr_client = client[w_ptr];
  assign c_wr_sof    = sof[w_ptr];
  assign c_wr_eof    = eof[w_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header      <= '0;
      new_tag     <= '0;
      new_hcs     <= '0;
      stream_beat <= '0;
      used        <= '0;
      full        <= '0;
      decided     <= '0;
      fill        <= '0;
      dest        <= '{default: D_DROP};
      qid         <= '0;
      client      <= '0;
      sof         <= '0;
      eof         <= '0;
      in_ptr      <= 1'b0;
      a_ptr       <= 1'b0;
      w_ptr       <= 1'b0;
      discard     <= 1'b0;
      a_state     <= A_WAIT;
      xc_held     <= '0;
      streaming   <= 1'b0;
      ev_no_xc    <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_no_xc    <= 1'b0;
      ev_overflow <= 1'b0;

      // FILL
      if (in_valid) begin
        if (in_first) begin
          if (used[in_ptr]) begin
            // no free entry, so this container is lost and counted
            discard     <= 1'b1;
            ev_overflow <= 1'b1;
          end else begin
            discard             <= 1'b0;
            used[in_ptr]        <= 1'b1;
            full[in_ptr]        <= 1'b0;
            decided[in_ptr]     <= 1'b0;
            header[in_ptr]      <= in_data[255:221];
            fill[in_ptr]        <= 2'd1;
          end
        end else if (!discard && used[in_ptr] && !full[in_ptr]) begin
          fill[in_ptr]                <= fill[in_ptr] + 1'b1;
          if (fill[in_ptr] == 2'd3) begin
            full[in_ptr] <= 1'b1;
            in_ptr       <= !in_ptr;
          end
        end
      end

      // a flush drops a container still being filled
      if (lrx_flush && used[in_ptr] && !full[in_ptr] && !(in_valid && in_first) && !completing) begin
        used[in_ptr] <= 1'b0;
        discard      <= 1'b1;
      end

      // LOOKUP AND ADMISSION
      unique case (a_state)
        A_WAIT: if (used[a_ptr] && full[a_ptr] && !decided[a_ptr]) a_state <= A_LOOK;
        A_LOOK: if (xc_ack) begin
          xc_held <= xc_entry;
          a_state <= A_SEAL;
        end
        A_SEAL: begin
          sof[a_ptr] <= a_header.sof;
          eof[a_ptr] <= a_header.eof;
          if (!xc_held[12]) begin
            decided[a_ptr] <= 1'b1;
            dest[a_ptr]    <= D_DROP;
            ev_no_xc       <= 1'b1;
            a_ptr          <= !a_ptr;
            a_state        <= A_WAIT;
          end else begin
            new_tag[a_ptr]           <= xc_held[7:0];
            new_hcs[a_ptr]           <= a_hcs;
            client[a_ptr]            <= xc_held[10:8];
            if (xc_held[11]) begin
              qid[a_ptr] <= {!PORT, xc_held[7:0]};
              a_state    <= A_LINE;
            end else begin
              qid[a_ptr] <= {PORT, a_header.tag};
              a_state    <= A_CLIENT;
            end
          end
        end
        A_LINE: if (l2l_adm_ack) begin
          decided[a_ptr] <= 1'b1;
          dest[a_ptr]    <= l2l_adm_ok ? D_LINE : D_DROP;
          a_ptr          <= !a_ptr;
          a_state        <= A_WAIT;
        end
        A_CLIENT: if (c_adm_ack) begin
          decided[a_ptr] <= 1'b1;
          dest[a_ptr]    <= c_adm_ok ? D_CLIENT : c_adm_purge ? D_PURGE : D_DROP;
          a_ptr          <= !a_ptr;
          a_state        <= A_WAIT;
        end
        default: a_state <= A_WAIT;
      endcase

      // WRITE
      if (used[w_ptr] && decided[w_ptr] && dest[w_ptr] == D_DROP && !streaming) begin
        used[w_ptr]    <= 1'b0;
        full[w_ptr]    <= 1'b0;
        decided[w_ptr] <= 1'b0;
        w_ptr          <= !w_ptr;
      end

      // beats go out on the four cycles after the grant is seen
      if ((l2l_wr_grant || c_wr_grant) && !streaming) begin
        streaming   <= 1'b1;
        stream_beat <= 2'd1;
      end else if (streaming) begin
        stream_beat <= stream_beat + 1'b1;
        if (stream_beat == 2'd3) begin
          streaming      <= 1'b0;
          used[w_ptr]    <= 1'b0;
          full[w_ptr]    <= 1'b0;
          decided[w_ptr] <= 1'b0;
          w_ptr          <= !w_ptr;
        end
      end
    end
  end

endmodule
