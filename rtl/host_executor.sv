// Register executor and reply builder of the host port.
// It takes one committed record at a time from the receive FIFO, reads its
// header into registers and writes the reply headers into the transmit FIFO.
// For a register request it then fetches each operation, runs it on the
// register bus, waits for the acknowledge and appends the answered record.
// The reply is committed once its last byte is written. After a time-out
// the bus owes us an answer, and nothing is issued until it has come.
`default_nettype none
module host_executor
  import host_eth_pkg::*;
#(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_50_54_48_44_01,
  parameter logic [31:0] IP_ADDRESS  = 32'hC0_A8_01_0A,
  parameter int          ACK_TIMEOUT = 64
) (
  input  logic        clk_sys,
  input  logic        rst_sys,

  input  logic        rx_frame_ready,
  input  logic        rx_frame_kind,
  output logic        rx_read_enable,
  input  logic [7:0]  rx_read_data,

  output logic        tx_write_enable,
  output logic [7:0]  tx_write_data,
  output logic        tx_commit,
  input  logic [11:0] tx_write_free,
  input  logic        tx_clearing,

  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_unmapped,
  input  logic        reg_timeout
);

  localparam int ARP_RECORD_BYTES     = 16;
  localparam int REQUEST_RECORD_BYTES = 20;
  localparam int ARP_HEADER_BYTES     = 42;
  localparam int REQUEST_HEADER_BYTES = 50;
  localparam int REPLY_ROOM = REQUEST_HEADER_BYTES + 8 * MAX_OPERATIONS;

  localparam logic [7:0] OPCODE_READ  = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] FLAG_DONE     = 8'h80;
  localparam logic [7:0] FLAG_UNMAPPED = 8'h40;

  typedef enum logic [3:0] {
    IDLE, FETCH_HEADER, CHECKSUM, EMIT_HEADER, FETCH_OPERATION, ISSUE, WAIT_OWED, WAIT_ACK,
    EMIT_OPERATION
  } state_t;
  state_t state;

  logic       is_request;
  logic [7:0] record [REQUEST_RECORD_BYTES];
  logic [7:0] operation [8];

  // Byte fetch from the receive FIFO
  logic [4:0] fetch_count, store_count, fetch_target;
  logic       fetch_valid;

  assign rx_read_enable = (state == FETCH_HEADER || state == FETCH_OPERATION)
                          && fetch_count != fetch_target;

  always_ff @(posedge clk_sys) begin
    fetch_valid <= rx_read_enable && rx_frame_ready;
    if (fetch_valid) begin
      if (state == FETCH_HEADER)
        record[store_count] <= rx_read_data;
      else
        operation[store_count[2:0]] <= rx_read_data;
    end
  end

  // Reply lengths and IPv4 header checksum
  logic [7:0]  operation_count;
  logic [15:0] total_length, udp_length, header_checksum;
  logic [17:0] checksum_sum;
  logic [16:0] checksum_carry;
  logic [15:0] checksum_fold;

  assign operation_count = record[16];
  assign udp_length   = 16'd16 + {5'd0, operation_count, 3'd0};
  assign total_length = udp_length + 16'd20;
  assign checksum_sum = 18'h4500 + 18'h4000 + 18'h4011
                      + {2'b0, total_length}
                      + {2'b0, IP_ADDRESS[31:16]} + {2'b0, IP_ADDRESS[15:0]}
                      + {2'b0, record[6], record[7]} + {2'b0, record[8], record[9]};
  assign checksum_carry = {1'b0, checksum_sum[15:0]} + {15'd0, checksum_sum[17:16]};
  assign checksum_fold  = checksum_carry[15:0] + {15'd0, checksum_carry[16]};

  // Reply header bytes
  logic [5:0] emit_index;
  logic [7:0] header_byte;

  function automatic logic [7:0] mac_octet(input int index);
    return MAC_ADDRESS[8 * (5 - index) +: 8];
  endfunction

  function automatic logic [7:0] ip_octet(input int index);
    return IP_ADDRESS[8 * (3 - index) +: 8];
  endfunction

  always_comb begin
    header_byte = 8'h00;
    if (emit_index < 6'd6)
      header_byte = is_request ? record[5'(emit_index)] : record[5'(emit_index + 6'd6)];
    else if (emit_index < 6'd12)
      header_byte = mac_octet(int'(emit_index) - 6);
    else if (is_request) begin
      case (emit_index)
        6'd12: header_byte = 8'h08;
        6'd14: header_byte = 8'h45;
        6'd16: header_byte = total_length[15:8];
        6'd17: header_byte = total_length[7:0];
        6'd20: header_byte = 8'h40;
        6'd22: header_byte = 8'h40;
        6'd23: header_byte = IP_PROTOCOL_UDP;
        6'd24: header_byte = header_checksum[15:8];
        6'd25: header_byte = header_checksum[7:0];
        6'd26, 6'd27, 6'd28, 6'd29: header_byte = ip_octet(int'(emit_index) - 26);
        6'd30, 6'd31, 6'd32, 6'd33: header_byte = record[5'(emit_index - 6'd24)];
        6'd34: header_byte = REGISTER_UDP_PORT[15:8];
        6'd35: header_byte = REGISTER_UDP_PORT[7:0];
        6'd36, 6'd37: header_byte = record[5'(emit_index - 6'd26)];
        6'd38: header_byte = udp_length[15:8];
        6'd39: header_byte = udp_length[7:0];
        6'd42, 6'd43, 6'd44, 6'd45, 6'd46: header_byte = record[5'(emit_index - 6'd30)];
        default: header_byte = 8'h00;
      endcase
    end else begin
      case (emit_index)
        6'd12: header_byte = 8'h08;
        6'd13: header_byte = 8'h06;
        6'd15: header_byte = 8'h01;
        6'd16: header_byte = 8'h08;
        6'd18: header_byte = 8'h06;
        6'd19: header_byte = 8'h04;
        6'd21: header_byte = 8'h02;
        6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27: header_byte = mac_octet(int'(emit_index) - 22);
        6'd28, 6'd29, 6'd30, 6'd31: header_byte = ip_octet(int'(emit_index) - 28);
        6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37,
        6'd38, 6'd39, 6'd40, 6'd41: header_byte = record[5'(emit_index - 6'd26)];
        default: header_byte = 8'h00;
      endcase
    end
  end

  // Answered operation bytes
  logic [7:0]  result_opcode;
  logic [31:0] result_data;
  logic [2:0]  operation_byte;
  logic [7:0]  operation_out;

  always_comb begin
    case (operation_byte)
      3'd0:    operation_out = result_opcode;
      3'd2:    operation_out = operation[2];
      3'd3:    operation_out = operation[3];
      3'd4:    operation_out = result_data[31:24];
      3'd5:    operation_out = result_data[23:16];
      3'd6:    operation_out = result_data[15:8];
      3'd7:    operation_out = result_data[7:0];
      default: operation_out = 8'h00;
    endcase
  end

  // Sequencer
  logic [6:0] operations_done;
  logic [6:0] wait_cycles;
  logic       answer_owed;
  logic       fetch_done;
  logic       finish;

  assign fetch_done = store_count == fetch_target;

  always_ff @(posedge clk_sys) begin
    reg_req         <= 1'b0;
    tx_write_enable <= 1'b0;
    finish          <= 1'b0;
    tx_commit       <= finish && !rst_sys;

    if (rst_sys) begin
      state <= IDLE;
      answer_owed <= 1'b0;
    end else begin
      // Late answer, discarded
      // Nothing is issued while it is owed, so this acknowledge is not ours.
      if (answer_owed && reg_ack)
        answer_owed <= 1'b0;

      case (state)
        IDLE: begin
          fetch_count <= '0;
          store_count <= '0;
          is_request  <= rx_frame_kind == KIND_REQUEST;
          fetch_target <= rx_frame_kind == KIND_REQUEST ? 5'(REQUEST_RECORD_BYTES)
                                                        : 5'(ARP_RECORD_BYTES);
          if (rx_frame_ready && !tx_clearing && tx_write_free >= 12'(REPLY_ROOM))
            state <= FETCH_HEADER;
        end

        FETCH_HEADER, FETCH_OPERATION: begin
          if (rx_read_enable)
            fetch_count <= fetch_count + 1'b1;
          if (fetch_valid)
            store_count <= store_count + 1'b1;
          if (fetch_done) begin
            emit_index     <= '0;
            operation_byte <= '0;
            if (state == FETCH_HEADER)
              operations_done <= '0;
            if (state == FETCH_HEADER)
              state <= CHECKSUM;
            else
              state <= ISSUE;
          end
        end

        CHECKSUM: begin
          header_checksum <= ~checksum_fold;
          state <= EMIT_HEADER;
        end

        EMIT_HEADER: begin
          tx_write_enable <= 1'b1;
          tx_write_data   <= header_byte;
          emit_index      <= emit_index + 1'b1;
          fetch_count     <= '0;
          store_count     <= '0;
          fetch_target    <= 5'd8;
          if (!is_request && emit_index == 6'(ARP_HEADER_BYTES - 1)) begin
            finish <= 1'b1;
            state <= IDLE;
          end else if (emit_index == 6'(REQUEST_HEADER_BYTES - 1)) begin
            state <= FETCH_OPERATION;
          end
        end

        ISSUE: begin
          result_opcode <= operation[0] & ~(FLAG_DONE | FLAG_UNMAPPED);
          result_data   <= {operation[4], operation[5], operation[6], operation[7]};
          reg_write     <= operation[0] == OPCODE_WRITE;
          reg_addr      <= {operation[2], operation[3]};
          reg_wdata     <= {operation[4], operation[5], operation[6], operation[7]};
          wait_cycles   <= '0;
          if (operation[0] != OPCODE_READ && operation[0] != OPCODE_WRITE) begin
            state <= EMIT_OPERATION;
          end else if (answer_owed) begin
            state <= WAIT_OWED;
          end else begin
            reg_req <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        // The operation is issued once the owed answer has come, and given
        // up unissued if it has not come after ACK_TIMEOUT
        WAIT_OWED: begin
          wait_cycles <= wait_cycles + 1'b1;
          if (!answer_owed)
            state <= ISSUE;
          else if (wait_cycles == 7'(ACK_TIMEOUT - 1))
            state <= EMIT_OPERATION;
        end

        // A target that never answers would stall every later request, so
        // the operation is reported as not carried out after ACK_TIMEOUT,
        // and its answer is owed. A timed-out answer from the bus is not
        // carried out either.
        WAIT_ACK: begin
          wait_cycles <= wait_cycles + 1'b1;
          if (reg_ack) begin
            if (!reg_timeout) begin
              result_opcode <= result_opcode | FLAG_DONE | (reg_unmapped ? FLAG_UNMAPPED : 8'h00);
              if (!reg_write)
                result_data <= reg_rdata;
            end
            state <= EMIT_OPERATION;
          end else if (wait_cycles == 7'(ACK_TIMEOUT - 1)) begin
            answer_owed <= 1'b1;
            state <= EMIT_OPERATION;
          end
        end

        EMIT_OPERATION: begin
          tx_write_enable <= 1'b1;
          tx_write_data   <= operation_out;
          operation_byte  <= operation_byte + 1'b1;
          fetch_count     <= '0;
          store_count     <= '0;
          if (operation_byte == 3'd7) begin
            operations_done <= operations_done + 1'b1;
            if (operations_done + 1'b1 == operation_count[6:0]) begin
              finish <= 1'b1;
              state <= IDLE;
            end else begin
              state <= FETCH_OPERATION;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule

`default_nettype wire
