// Management commands, registers, counters and responses.
module rxe_config (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         management0_valid,
  output logic         management0_ready,
  input  logic [31:0]  management0_data,
  input  logic         management0_start,
  input  logic         management0_end,
  input  logic         management1_valid,
  output logic         management1_ready,
  input  logic [31:0]  management1_data,
  input  logic         management1_start,
  input  logic         management1_end,

  output logic         response_valid,
  input  logic         response_ready,
  output logic [63:0]  response_data,
  output logic         response_error,

  output logic         key_update_valid,
  output logic [4:0]   key_update_slot,
  output logic [127:0] key_update_key,
  input  logic         key_update_done,

  output logic [23:0]  timeout_cycles,
  output logic [23:0]  settle_cycles,
  output logic         flow_reset_valid,
  output logic [5:0]   flow_reset_flow,

  input  logic         count_frame0,
  input  logic         count_frame1,
  input  logic         count_dropped,
  input  logic         count_lost_valid,
  input  logic [11:0]  count_lost_amount,
  input  logic         count_late,
  input  logic         count_frame_error0,
  input  logic         count_frame_error1,
  input  logic         count_frame_error2,
  input  logic         count_fcs_error,
  input  logic         count_packet
);

  localparam logic [31:0] BLOCK_ID = 32'h52584531;
  localparam logic [7:0]  BASE_RELEASE = 8'h22;  // release of the base layers

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_TIMEOUT    = 8'h01;
  localparam logic [7:0] ADDRESS_SETTLE     = 8'h02;
  localparam logic [7:0] ADDRESS_FLOW_RESET = 8'h03;
  localparam logic [7:0] ADDRESS_REVISION   = 8'h04;
  localparam logic [7:0] ADDRESS_FRAMES0    = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMES1    = 8'h11;
  localparam logic [7:0] ADDRESS_DROPPED    = 8'h12;
  localparam logic [7:0] ADDRESS_LOST       = 8'h13;
  localparam logic [7:0] ADDRESS_LATE       = 8'h14;
  localparam logic [7:0] ADDRESS_FRAME_ERRS = 8'h15;
  localparam logic [7:0] ADDRESS_FCS_ERRS   = 8'h16;
  localparam logic [7:0] ADDRESS_PACKETS    = 8'h17;
  localparam logic [7:0] ADDRESS_MGMT       = 8'h18;

  localparam logic [3:0] OPCODE_WRITE     = 4'd1;
  localparam logic [3:0] OPCODE_READ      = 4'd2;
  localparam logic [3:0] OPCODE_KEY_WRITE = 4'd3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RECEIVE,
    STATE_EXECUTE,
    STATE_KEY,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        channel;          // channel of the frame being received
  logic        channel1_older;   // channel 1's waiting header came first
  logic [10:0] frame_length;     // length field of the header
  logic [10:0] word_count;       // words received, header included
  logic [31:0] command;
  logic [31:0] value;            // word 2
  logic [95:0] key_upper;        // words 3 to 5

  // CHANNEL SELECT

  // Headers are taken in order of arrival, channel 0 first when both arrive in one cycle.
  logic header0;
  logic header1;
  logic pick1;

  assign header0 = management0_valid && management0_start;
  assign header1 = management1_valid && management1_start;
  assign pick1   = header1 && (!header0 || channel1_older);

  // FRAME WORDS

  logic        word_valid;
  logic [31:0] word_data;
  logic        word_start;
  logic        word_end;
  logic        take_header;
  logic        take_word;

  assign word_valid = channel ? management1_valid : management0_valid;
  assign word_data  = channel ? management1_data  : management0_data;
  assign word_start = channel ? management1_start : management0_start;
  assign word_end   = channel ? management1_end   : management0_end;

  // A header that opens a new frame closes the one being received, which is then malformed.
  assign take_header = (state == STATE_IDLE) && (header0 || header1);
  assign take_word   = (state == STATE_RECEIVE) && word_valid && !word_start;

  assign management0_ready = (take_header && !pick1) || (take_word && !channel);
  assign management1_ready = (take_header && pick1)  || (take_word && channel);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      channel1_older <= 1'b0;
    end else if (take_header) begin
      channel1_older <= !pick1 && header1;
    end else if (header0 != header1) begin
      channel1_older <= header1;
    end else if (!header0) begin
      channel1_older <= 1'b0;
    end
  end

  logic [10:0] header_length;
  logic        header_end;

  assign header_length = pick1 ? management1_data[10:0] : management0_data[10:0];
  assign header_end  = pick1 ? management1_end : management0_end;

  // DECODE

  logic [3:0] opcode;
  logic [7:0] address;
  logic       address_known;
  logic       address_writable;
  logic       command_error;

  assign opcode  = command[31:28];
  assign address = command[7:0];

  always_comb begin
    address_known    = (address <= ADDRESS_REVISION)
                    || ((address >= ADDRESS_FRAMES0) && (address <= ADDRESS_MGMT));
    address_writable = (address == ADDRESS_TIMEOUT) || (address == ADDRESS_SETTLE)
                    || (address == ADDRESS_FLOW_RESET);
    case (opcode)
      OPCODE_WRITE, OPCODE_READ: begin
        command_error = (frame_length != 11'd3) || (word_count != 11'd3) || !address_known;
      end
      OPCODE_KEY_WRITE: begin
        command_error = (frame_length != 11'd6) || (word_count != 11'd6) || (address[7:5] != 3'd0);
      end
      default: begin
        command_error = 1'b1;
      end
    endcase
  end

  // COUNTERS

  logic [15:0] frames0;
  logic [15:0] frames1;
  logic [15:0] dropped;
  logic [15:0] lost;
  logic [15:0] late;
  logic [15:0] frame_errors;
  logic [15:0] fcs_errors;
  logic [15:0] packets;
  logic [15:0] answered;
  logic [1:0]  frame_error_events;
  logic        management_error_event;
  logic        response_fire;

  assign response_fire          = response_valid && response_ready;
  assign management_error_event = response_fire && response_error;
  assign frame_error_events     = 2'(count_frame_error0) + 2'(count_frame_error1)
                                + 2'(count_frame_error2);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frames0      <= 16'd0;
      frames1      <= 16'd0;
      dropped      <= 16'd0;
      lost         <= 16'd0;
      late         <= 16'd0;
      frame_errors <= 16'd0;
      fcs_errors   <= 16'd0;
      packets      <= 16'd0;
      answered     <= 16'd0;
    end else begin
      frames0      <= frames0 + 16'(count_frame0);
      frames1      <= frames1 + 16'(count_frame1);
      dropped      <= dropped + 16'(count_dropped);
      lost         <= lost + (count_lost_valid ? 16'(count_lost_amount) : 16'd0);
      late         <= late + 16'(count_late);
      frame_errors <= frame_errors + 16'(frame_error_events) + 16'(management_error_event);
      fcs_errors   <= fcs_errors + 16'(count_fcs_error);
      packets      <= packets + 16'(count_packet);
      answered     <= answered + 16'(response_fire);
    end
  end

  // REGISTER READ

  logic [7:0]  metal_revision;
  logic [31:0] read_value;

  rxe_revision #(
    .CODE (8'h00)
  ) u_revision (
    .code (metal_revision)
  );

  always_comb begin
    case (address)
      ADDRESS_ID:         read_value = BLOCK_ID;
      ADDRESS_TIMEOUT:    read_value = {8'd0, timeout_cycles};
      ADDRESS_SETTLE:     read_value = {8'd0, settle_cycles};
      ADDRESS_REVISION:   read_value = {16'd0, BASE_RELEASE, metal_revision};
      ADDRESS_FRAMES0:    read_value = {16'd0, frames0};
      ADDRESS_FRAMES1:    read_value = {16'd0, frames1};
      ADDRESS_DROPPED:    read_value = {16'd0, dropped};
      ADDRESS_LOST:       read_value = {16'd0, lost};
      ADDRESS_LATE:       read_value = {16'd0, late};
      ADDRESS_FRAME_ERRS: read_value = {16'd0, frame_errors};
      ADDRESS_FCS_ERRS:   read_value = {16'd0, fcs_errors};
      ADDRESS_PACKETS:    read_value = {16'd0, packets};
      ADDRESS_MGMT:       read_value = {16'd0, answered};
      default:            read_value = 32'd0;
    endcase
  end

  // A write answers with the value the register holds after it.
  logic        do_write;
  logic [31:0] written_value;

  assign do_write = (opcode == OPCODE_WRITE) && !command_error;

  always_comb begin
    if (do_write && address_writable) begin
      written_value = (address == ADDRESS_FLOW_RESET) ? 32'd0 : {8'd0, value[23:0]};
    end else begin
      written_value = read_value;
    end
  end

  // COMMAND SEQUENCE

  assign key_update_slot = address[4:0];
  assign key_update_key  = {key_upper, value};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state            <= STATE_IDLE;
      channel          <= 1'b0;
      frame_length     <= 11'd0;
      word_count       <= 11'd0;
      command          <= 32'd0;
      value            <= 32'd0;
      key_upper        <= 96'd0;
      key_update_valid <= 1'b0;
      response_valid   <= 1'b0;
      response_data    <= 64'd0;
      response_error   <= 1'b0;
      timeout_cycles   <= 24'h004000;
      settle_cycles    <= 24'h000400;
      flow_reset_valid <= 1'b0;
      flow_reset_flow  <= 6'd0;
    end else begin
      flow_reset_valid <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (take_header) begin
            channel      <= pick1;
            frame_length <= header_length;
            word_count   <= 11'd1;
            command      <= 32'd0;
            value        <= 32'd0;
            key_upper    <= 96'd0;
            state        <= header_end ? STATE_EXECUTE : STATE_RECEIVE;
          end
        end

        STATE_RECEIVE: begin
          if (word_valid && word_start) begin
            state <= STATE_EXECUTE;
          end else if (take_word) begin
            if (word_count != 11'h7FF) begin
              word_count <= word_count + 11'd1;
            end
            case (word_count)
              11'd1:   command          <= word_data;
              11'd2:   value            <= word_data;
              11'd3:   key_upper[31:0]  <= word_data;
              11'd4:   key_upper[63:32] <= word_data;
              11'd5:   key_upper[95:64] <= word_data;
              default: ;
            endcase
            if (word_end) begin
              state <= STATE_EXECUTE;
            end
          end
        end

        STATE_EXECUTE: begin
          if (!command_error && (opcode == OPCODE_KEY_WRITE)) begin
            key_update_valid <= 1'b1;
            state            <= STATE_KEY;
          end else begin
            response_valid <= 1'b1;
            response_data  <= {command_error ? 32'd0 : written_value, command};
            response_error <= command_error;
            state          <= STATE_RESPOND;
          end
          if (do_write && (address == ADDRESS_TIMEOUT)) begin
            timeout_cycles <= value[23:0];
          end
          if (do_write && (address == ADDRESS_SETTLE)) begin
            settle_cycles <= value[23:0];
          end
          if (do_write && (address == ADDRESS_FLOW_RESET)) begin
            flow_reset_valid <= 1'b1;
            flow_reset_flow  <= value[5:0];
          end
        end

        STATE_KEY: begin
          if (key_update_done) begin
            key_update_valid <= 1'b0;
            response_valid   <= 1'b1;
            response_data    <= {32'd0, command};
            response_error   <= 1'b0;
            state            <= STATE_RESPOND;
          end
        end

        default: begin
          if (response_ready) begin
            response_valid <= 1'b0;
            state          <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
