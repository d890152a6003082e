// Register ring node that forwards foreign packets and turns its own requests into core accesses.
module tmc_ring_node #(
  parameter logic [2:0] RING_NODE_ID = 3'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // core handshake
  output logic        access_req,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic        core_ready
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] DATA_HIGH = 3'd1;
  localparam logic [2:0] DATA_LOW  = 3'd2;
  localparam logic [2:0] ISSUE     = 3'd3;
  localparam logic [2:0] WAIT_ACK  = 3'd4;
  localparam logic [2:0] RELEASE   = 3'd5;

  localparam logic [1:0] OUT_OF_FRAME = 2'd3;

  // INPUT STAGE
  // Two stages without reset, matching the two-flop reset synchronizer, so
  // that the word on the port in the first cycle with ring_rst_n high reaches
  // the decoder in the first cycle after the node leaves reset.
  logic        port_valid;
  logic [15:0] port_data;
  logic        word_valid;
  logic [15:0] word_data;
  logic        last_valid;
  logic        last_write;
  logic [9:0]  last_addr;

  always_ff @(posedge ring_clk) begin
    port_valid <= ring_in_valid;
    port_data  <= ring_in_data;
    word_valid <= port_valid;
    word_data  <= port_data;
    last_valid <= word_valid;
    last_write <= word_data[14];
    last_addr  <= word_data[9:0];
  end

  // FRAMING
  // A word after an idle cycle is a header. After reset the node is out of
  // frame until it sees an idle cycle (the last reset cycle counts), so the
  // tail of a packet cut by the reset is dropped.
  logic [1:0] position;
  logic [1:0] word_position;
  logic       word_first;
  logic       header_for_node;

  assign word_position   = last_valid ? position : 2'd0;
  assign word_first      = word_position == 2'd0;
  assign header_for_node = word_valid && word_first && !word_data[15] && word_data[12:10] == RING_NODE_ID;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= OUT_OF_FRAME;
    end else if (!word_valid) begin
      position <= 2'd0;
    end else begin
      case (word_position)
        2'd0:    position <= 2'd1;
        2'd1:    position <= 2'd2;
        2'd2:    position <= 2'd0;
        default: position <= OUT_OF_FRAME;
      endcase
    end
  end

  // REQUEST CAPTURE
  logic [2:0] state;
  logic       collecting;
  logic       take_header;
  logic       take_high;
  logic       take_low;
  logic       take;
  logic       ack_seen;
  logic       core_ready_seen;
  logic       resp_pending;
  logic       resp_error;
  logic [1:0] resp_index;
  logic       forward_valid;
  logic       boundary;
  logic       start_insert;
  logic       inserting;

  assign collecting  = state == IDLE || state == DATA_HIGH || state == DATA_LOW;
  assign take_header = collecting && header_for_node;
  assign take_high   = state == DATA_HIGH && word_valid && word_position == 2'd1;
  assign take_low    = state == DATA_LOW && word_valid && word_position == 2'd2;
  assign take        = take_header || take_high || take_low;

  // Every register is at most 16 bits wide, so only the low half of the
  // write data crosses to the core. The high half stays here for the response.
  logic [15:0] wdata_high;

  // The holding registers have no reset and keep their value through a ring
  // reset, in case the core is still taking them. They load only in states
  // that follow an accepted header, never from the input stage alone, which
  // keeps running during reset. The header is loaded a cycle late for this.
  always_ff @(posedge ring_clk) begin
    if (take_high) begin
      access_write <= last_write;
      access_addr  <= last_addr;
      wdata_high   <= word_data;
    end
    if (take_low) begin
      access_wdata <= word_data;
    end
  end

  // HANDSHAKE
  tmc_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({access_ack, core_ready}),
    .q     ({ack_seen, core_ready_seen})
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state        <= IDLE;
      access_req   <= 1'b0;
      resp_pending <= 1'b0;
      resp_error   <= 1'b0;
    end else begin
      if (start_insert) begin
        resp_pending <= 1'b0;
      end

      case (state)
        IDLE, DATA_HIGH, DATA_LOW: begin
          if (take_header) begin
            state <= DATA_HIGH;
          end else if (take_high) begin
            state <= DATA_LOW;
          end else if (take_low) begin
            state <= ISSUE;
          end else begin
            state <= IDLE;
          end
        end

        // core in reset: answer with an error and leave the core alone
        ISSUE: begin
          if (core_ready_seen) begin
            access_req <= 1'b1;
            state      <= WAIT_ACK;
          end else begin
            resp_pending <= 1'b1;
            resp_error   <= 1'b1;
            state        <= RELEASE;
          end
        end

        // a core reset during the access ends it with an error
        WAIT_ACK: begin
          if (ack_seen) begin
            access_req   <= 1'b0;
            resp_pending <= 1'b1;
            resp_error   <= 1'b0;
            state        <= RELEASE;
          end else if (!core_ready_seen) begin
            access_req   <= 1'b0;
            resp_pending <= 1'b1;
            resp_error   <= 1'b1;
            state        <= RELEASE;
          end
        end

        RELEASE: begin
          if (!ack_seen && !resp_pending && resp_index == 2'd0) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FORWARD FIFO
  // Words that arrive while a response is inserted wait here. Three entries
  // are enough because a response is inserted only after its own request has
  // left a three-word hole in the stream, which empties the FIFO.
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_empty;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [16:0] fifo_word [3];
  logic [16:0] fifo_head;

  assign forward_valid = word_valid && !take && word_position != OUT_OF_FRAME;
  assign fifo_empty    = fifo_count == 2'd0;
  assign fifo_head     = fifo_word[fifo_read];

  // insert only where the next forwarded word starts a packet
  assign boundary     = fifo_empty ? (!forward_valid || word_first) : fifo_head[16];
  assign start_insert = resp_pending && resp_index == 2'd0 && boundary;
  assign inserting    = start_insert || resp_index != 2'd0;
  assign fifo_push    = forward_valid && (inserting || !fifo_empty);
  assign fifo_pop     = !inserting && !fifo_empty;

  always_ff @(posedge ring_clk) begin
    if (fifo_push) begin
      fifo_word[fifo_write] <= {word_first, word_data};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fifo_count <= 2'd0;
      fifo_write <= 2'd0;
      fifo_read  <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write == 2'd2 ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read == 2'd2 ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // RESPONSE
  // The read data is taken from the core holding register while the
  // response is sent. The core loaded it before the acknowledge and keeps it
  // until the next access, which cannot start before this response is out.
  logic [31:0] resp_data;
  logic [15:0] resp_word;

  assign resp_data = resp_error ? 32'd0 : (access_write ? {wdata_high, access_wdata} : access_rdata);

  always_comb begin
    case (resp_index)
      2'd1:    resp_word = resp_data[31:16];
      2'd2:    resp_word = resp_data[15:0];
      default: resp_word = {1'b1, access_write, resp_error, RING_NODE_ID, access_addr};
    endcase
  end

  // OUTPUT
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      resp_index     <= 2'd0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'd0;
    end else begin
      if (inserting) begin
        resp_index <= resp_index == 2'd2 ? 2'd0 : resp_index + 2'd1;
      end

      ring_out_valid <= inserting || !fifo_empty || forward_valid;

      if (inserting) begin
        ring_out_data <= resp_word;
      end else if (!fifo_empty) begin
        ring_out_data <= fifo_head[15:0];
      end else if (forward_valid) begin
        ring_out_data <= word_data;
      end else begin
        ring_out_data <= 16'd0;
      end
    end
  end

endmodule
