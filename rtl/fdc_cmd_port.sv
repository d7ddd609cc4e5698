// =============================================================================
// fdc_cmd_port.sv : command parser, responses and global registers
// =============================================================================

module fdc_cmd_port (
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         port_enable,
  input  logic         scan_mode,

  input  logic [31:0]  cmd_tdata,
  input  logic         cmd_tvalid,
  input  logic         cmd_tlast,
  output logic         cmd_tready,
  output logic [31:0]  rsp_tdata,
  output logic         rsp_tvalid,
  output logic         rsp_tlast,
  input  logic         rsp_tready,

  output logic         shadow_clear,
  output logic [3:0]   shadow_write,
  output logic [2:0]   shadow_write_offset,
  output logic [31:0]  shadow_write_data,
  output logic [2:0]   shadow_read_offset,
  input  logic [127:0] shadow_read_data,

  output logic         arm_request,
  output logic [47:0]  apply_count,
  output logic [3:0]   lane_mask,
  input  logic         update_done,

  output logic         snapshot_request,
  output logic         snapshot_clear_flags,
  input  logic         snapshot_acknowledge,
  input  logic [1:0]   snapshot_outcome,
  input  logic [7:0]   snapshot_outcome_number,
  input  logic [47:0]  snapshot_count,
  input  logic [12:0]  snapshot_flags,
  input  logic         core_in_reset
);

  localparam logic [7:0]  COMMAND_MARKER  = 8'ha5;
  localparam logic [7:0]  RESPONSE_MARKER = 8'h5a;
  localparam logic [31:0] DEVICE_ID       = 32'h4644_4301;

  localparam logic [3:0] OPCODE_NONE  = 4'd0;
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;
  localparam logic [3:0] OPCODE_ARM   = 4'd3;

  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_ERROR         = 2'd1;
  localparam logic [1:0] STATUS_BUSY          = 2'd2;
  localparam logic [1:0] STATUS_CORE_IN_RESET = 2'd3;

  localparam logic [1:0] UPDATE_IDLE          = 2'd0;
  localparam logic [1:0] UPDATE_PENDING       = 2'd1;
  localparam logic [1:0] UPDATE_ABORTED       = 2'd2;
  localparam logic [1:0] UPDATE_CORE_IN_RESET = 2'd3;

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    DISCARD,
    SNAPSHOT,
    COMMIT
  } state_t;

  state_t state;
  state_t state_next;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic done;
  logic acknowledged;
  logic core_resetting;

  fdc_sync u_done_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .async_in (update_done),
    .sync_out (done)
  );

  fdc_sync u_acknowledge_sync (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_n),
    .async_in (snapshot_acknowledge),
    .sync_out (acknowledged)
  );

  // Left out of the config reset, so that the first command after a config
  // reset already sees the core's state
  fdc_sync u_core_state_sync (
    .clk      (clk_cfg),
    .rst_n    (1'b1),
    .async_in (core_in_reset),
    .sync_out (core_resetting)
  );

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------
  logic [3:0]  header_opcode;
  logic [11:0] header_address;
  logic [3:0]  header_count;
  logic [5:0]  header_select;
  logic [4:0]  global_end;
  logic [4:0]  lane_end;
  logic        count_valid;
  logic        in_global;
  logic        in_core;
  logic        in_lanes;
  logic        fields_valid;
  logic        header_valid;

  assign header_opcode  = cmd_tdata[23:20];
  assign header_address = cmd_tdata[19:8];
  assign header_count   = cmd_tdata[7:4];

  // Region, block and offset of the first register: the lane region is bit 8
  // of the address, the lane or the core block bits 5:4
  assign header_select = {header_address[8], header_address[5:4], header_address[2:0]};

  // One past the last register, within its block
  assign global_end = 5'(header_address[1:0]) + 5'(header_count);
  assign lane_end   = 5'(header_address[2:0]) + 5'(header_count);

  assign count_valid = header_count != 4'd0 && header_count <= 4'd4;
  assign in_global   = header_address[11:2] == 10'h000 && global_end <= 5'd4;
  assign in_core     = header_address[11:2] == 10'h004 && global_end <= 5'd4;
  assign in_lanes    = header_address[11:6] == 6'b000100 && !header_address[3] && lane_end <= 5'd8;

  // Fields by opcode
  always_comb begin
    case (header_opcode)
      OPCODE_WRITE: fields_valid = count_valid && in_lanes;
      OPCODE_READ:  fields_valid = count_valid && (in_global || in_core || in_lanes);
      OPCODE_ARM:   fields_valid = header_count == 4'd2 && header_address == 12'h000;
      default:      fields_valid = 1'b0;
    endcase
  end

  assign header_valid = cmd_tdata[31:24] == COMMAND_MARKER
                     && ^cmd_tdata
                     && cmd_tdata[3:1] == 3'd0
                     && fields_valid;

  // ---------------------------------------------------------------------------
  // Update state
  // ---------------------------------------------------------------------------
  logic       arm_accept;
  logic       pending;
  logic       aborted;
  logic [1:0] arm_status;

  // Pending lasts until the core has dropped its done, which closes the
  // handshake before another request can be raised
  assign pending = arm_request || done;

  // Arm request and abort
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      arm_request <= 1'b0;
      aborted     <= 1'b0;
    end else if (arm_accept) begin
      arm_request <= 1'b1;
      aborted     <= 1'b0;
    end else if (arm_request && core_resetting) begin
      arm_request <= 1'b0;
      aborted     <= 1'b1;
    end else if (done) begin
      arm_request <= 1'b0;
    end
  end

  // ARM_STATUS
  always_comb begin
    if (core_resetting) begin
      arm_status = UPDATE_CORE_IN_RESET;
    end else if (pending) begin
      arm_status = UPDATE_PENDING;
    end else if (aborted) begin
      arm_status = UPDATE_ABORTED;
    end else begin
      arm_status = UPDATE_IDLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear after a config reset
  // ---------------------------------------------------------------------------

  // The shadow registers, the apply count and the lane mask have no reset and
  // are cleared in the first cycle after the release instead, so that they
  // hold still while the core can still see the arm request. The reset input
  // itself marks that cycle, because every flop is still at its reset value.
  logic cleared;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= 1'b1;
    end
  end

  assign shadow_clear = rst_cfg_n && !cleared;

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------
  logic        accept;
  logic        answer;
  logic [3:0]  answer_opcode;
  logic [1:0]  answer_status;
  logic [2:0]  answer_count;
  logic [5:0]  answer_select;
  logic        packet_arm;
  logic [3:0]  packet_opcode;
  logic [5:0]  packet_select;
  logic [2:0]  packet_count;
  logic [2:0]  words_left;
  logic [1:0]  word_index;
  logic        reads_flags;

  // The stream closes one edge before the parser enters reset and opens on
  // the edge that releases it, so no word is taken by a parser in reset
  assign cmd_tready = port_enable
                   && (state == DISCARD || ((state == HEADER || state == DATA) && !rsp_tvalid));

  assign accept        = cmd_tvalid && cmd_tready;
  assign packet_opcode = packet_arm ? OPCODE_ARM : OPCODE_WRITE;
  assign reads_flags   = 3'(packet_select[1:0]) + packet_count == 3'd4;

  // Next state and answer
  always_comb begin
    state_next    = state;
    answer        = 1'b0;
    answer_opcode = OPCODE_NONE;
    answer_status = STATUS_ERROR;
    answer_count  = 3'd0;
    answer_select = packet_select;
    arm_accept    = 1'b0;

    case (state)
      HEADER: begin
        if (accept) begin
          answer_opcode = header_opcode;
          answer_select = header_select;

          if (!header_valid) begin
            answer        = 1'b1;
            answer_opcode = OPCODE_NONE;

            if (!cmd_tlast) begin
              state_next = DISCARD;
            end
          end else if (header_opcode == OPCODE_READ) begin
            if (!cmd_tlast) begin
              answer     = 1'b1;
              state_next = DISCARD;
            end else if (in_core && core_resetting) begin
              answer        = 1'b1;
              answer_status = STATUS_CORE_IN_RESET;
            end else if (in_core) begin
              state_next = SNAPSHOT;
            end else begin
              answer        = 1'b1;
              answer_status = STATUS_OK;
              answer_count  = header_count[2:0];
            end
          end else if (cmd_tlast) begin
            answer = 1'b1;
          end else begin
            state_next = DATA;
          end
        end
      end

      DATA: begin
        if (accept) begin
          answer_opcode = packet_opcode;

          if (words_left != 3'd1) begin
            if (cmd_tlast) begin
              answer     = 1'b1;
              state_next = HEADER;
            end
          end else if (!cmd_tlast) begin
            answer     = 1'b1;
            state_next = DISCARD;
          end else begin
            answer     = 1'b1;
            state_next = HEADER;

            if (packet_arm && core_resetting) begin
              answer_status = STATUS_CORE_IN_RESET;
            end else if (pending) begin
              answer_status = STATUS_BUSY;
            end else if (packet_arm) begin
              answer_status = STATUS_OK;
              arm_accept    = 1'b1;
            end else begin
              answer_status = STATUS_OK;
              state_next    = COMMIT;
            end
          end
        end
      end

      DISCARD: begin
        if (accept && cmd_tlast) begin
          state_next = HEADER;
        end
      end

      SNAPSHOT: begin
        answer_opcode = OPCODE_READ;

        if (snapshot_request && acknowledged) begin
          answer        = 1'b1;
          answer_status = STATUS_OK;
          answer_count  = packet_count;
          state_next    = HEADER;
        end else if (core_resetting) begin
          answer        = 1'b1;
          answer_status = STATUS_CORE_IN_RESET;
          state_next    = HEADER;
        end
      end

      COMMIT: begin
        if (words_left == 3'd0) begin
          state_next = HEADER;
        end
      end

      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // Parser state
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      state                <= HEADER;
      words_left           <= '0;
      word_index           <= '0;
      shadow_write         <= '0;
      shadow_write_offset  <= '0;
      snapshot_request     <= 1'b0;
      snapshot_clear_flags <= 1'b0;
    end else begin
      state <= state_next;

      // Words left to receive, then to copy
      if (state == HEADER) begin
        words_left <= header_count[2:0];
        word_index <= '0;
      end else if (state == DATA && state_next == COMMIT) begin
        words_left <= packet_count - 3'd1;
      end else if (state == DATA && accept) begin
        words_left <= words_left - 3'd1;
        word_index <= word_index + 2'd1;
      end else if (state == COMMIT) begin
        words_left <= words_left - 3'd1;
      end

      // Shadow write
      if (state == DATA && state_next == COMMIT) begin
        shadow_write        <= 4'b0001 << packet_select[4:3];
        shadow_write_offset <= packet_select[2:0];
      end else if (state == COMMIT && words_left == 3'd0) begin
        shadow_write <= '0;
      end else if (state == COMMIT) begin
        shadow_write_offset <= shadow_write_offset + 3'd1;
      end

      // Snapshot handshake
      if (state == SNAPSHOT && answer) begin
        snapshot_request <= 1'b0;
      end else if (state == SNAPSHOT && !snapshot_request && !acknowledged) begin
        snapshot_request     <= 1'b1;
        snapshot_clear_flags <= reads_flags;
      end
    end
  end

  // Packet held from its header
  always_ff @(posedge clk_cfg) begin
    if (state == HEADER && accept) begin
      packet_arm    <= header_opcode == OPCODE_ARM;
      packet_select <= header_select;
      packet_count  <= header_count[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------

  // A WRITE is held here until its last word has arrived, then copied to the
  // lane one register per cycle from word 0 as the words shift down
  logic [31:0] staged [4];
  logic [3:0]  staged_enable;
  logic [3:0]  staged_clk;

  for (genvar i = 0; i < 4; i++) begin : gen_staged
    logic [31:0] word;

    assign staged_enable[i] = (state == DATA && accept && word_index == 2'(i)) || state == COMMIT;

    fdc_clock_gate u_gate (
      .clk         (clk_cfg),
      .enable      (staged_enable[i]),
      .test_enable (scan_mode),
      .gated_clk   (staged_clk[i])
    );

    if (i < 3) begin : gen_shift
      always_ff @(posedge staged_clk[i]) begin
        word <= state == COMMIT ? staged[i+1] : cmd_tdata;
      end
    end else begin : gen_top
      always_ff @(posedge staged_clk[i]) begin
        word <= cmd_tdata;
      end
    end

    assign staged[i] = word;
  end

  assign shadow_write_data = shadow_clear ? '0 : staged[0];

  // ---------------------------------------------------------------------------
  // Apply count and lane mask
  // ---------------------------------------------------------------------------
  logic apply_enable;
  logic apply_clk;

  assign apply_enable = arm_accept || shadow_clear;

  fdc_clock_gate u_apply_gate (
    .clk         (clk_cfg),
    .enable      (apply_enable),
    .test_enable (scan_mode),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (shadow_clear) begin
      apply_count <= '0;
      lane_mask   <= '0;
    end else begin
      apply_count <= {cmd_tdata[15:0], staged[0]};
      lane_mask   <= cmd_tdata[19:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  logic [5:0]  read_select;
  logic [31:0] read_data;

  assign shadow_read_offset = read_select[2:0];

  // Lane, core or global block
  always_comb begin
    if (read_select[5]) begin
      read_data = shadow_read_data[32*read_select[4:3] +: 32];
    end else if (read_select[3]) begin
      case (read_select[1:0])
        2'd0:    read_data = {16'd0, snapshot_outcome_number, 6'd0, snapshot_outcome};
        2'd1:    read_data = snapshot_count[31:0];
        2'd2:    read_data = {16'd0, snapshot_count[47:32]};
        default: read_data = {19'd0, snapshot_flags};
      endcase
    end else begin
      case (read_select[1:0])
        2'd0:    read_data = DEVICE_ID;
        2'd1:    read_data = {30'd0, arm_status};
        2'd2:    read_data = apply_count[31:0];
        default: read_data = {12'd0, lane_mask, apply_count[47:32]};
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  logic [30:0] header_fields;
  logic [2:0]  response_words_left;

  assign header_fields = {RESPONSE_MARKER, answer_opcode, 2'd0, answer_status, 1'b0, answer_count, 11'd0};

  // Header, then the data words read one by one as each one leaves
  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      rsp_tdata           <= '0;
      rsp_tvalid          <= 1'b0;
      rsp_tlast           <= 1'b0;
      read_select         <= '0;
      response_words_left <= '0;
    end else if (answer) begin
      rsp_tdata           <= {header_fields, ~^header_fields};
      rsp_tvalid          <= 1'b1;
      rsp_tlast           <= answer_count == 3'd0;
      read_select         <= answer_select;
      response_words_left <= answer_count;
    end else if (rsp_tvalid && rsp_tready) begin
      if (response_words_left == 3'd0) begin
        rsp_tvalid <= 1'b0;
        rsp_tlast  <= 1'b0;
      end else begin
        rsp_tdata           <= read_data;
        rsp_tlast           <= response_words_left == 3'd1;
        read_select[2:0]    <= read_select[2:0] + 3'd1;
        response_words_left <= response_words_left - 3'd1;
      end
    end
  end

endmodule
