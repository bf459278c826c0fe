module link_tx_queue
  import link_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           tx_valid,
  input  logic [47:0]    tx_header,
  input  logic [255:0]   tx_data,
  output logic           tx_credit_req,
  output logic           tx_credit_rsp,

  input  logic           ledger_cleared,
  input  logic           link_up,

  output logic           req_valid,
  output fabric_header_t req_header,
  output logic [255:0]   req_data,
  input  logic           req_take,

  output logic           rsp_valid,
  output fabric_header_t rsp_header,
  output logic [255:0]   rsp_data,
  input  logic           rsp_take,

  output logic           refuse_valid,
  output logic [7:0]     refuse_node,
  output logic [6:0]     refuse_tag,
  input  logic           refuse_ready,

  output logic           rsp_arrived,
  output logic           discard_store,
  output logic           discard_rsp
);

  // class 0 holds loads and stores, class 1 load and error responses
  localparam int REQ = 0;
  localparam int RSP = 1;

  fabric_header_t incoming;
  logic [1:0]     write;
  logic [1:0]     pop;

  assign incoming = fabric_header_t'(tx_header);
  assign write[RSP] = tx_valid && is_response(incoming.opcode);
  assign write[REQ] = tx_valid && !is_response(incoming.opcode);

  // two entries per class, the head always in entry 0
  fabric_header_t head_header [2];
  logic [255:0]   head_data [2];
  logic [1:0]     count [2];

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_class
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        count[class_index] <= 2'd0;
      end else begin
        count[class_index] <= count[class_index] + {1'b0, write[class_index]} - {1'b0, pop[class_index]};
      end
    end

    // The entries are gated, so the slow transmit bus pins drive only the
    // data inputs and the gate enables, not a fan-out of 300 load enables.
    logic head_load;
    logic tail_load;
    logic head_from_tail;
    logic head_clk;
    logic tail_clk;

    assign head_from_tail = pop[class_index] && count[class_index] == 2'd2;
    assign head_load = head_from_tail || (write[class_index] && (count[class_index] == 2'd0 || pop[class_index]));
    assign tail_load = write[class_index] && count[class_index] == 2'd1 && !pop[class_index];

    link_clock_gate u_head_gate (
      .clk(clk_core),
      .enable(head_load),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    link_clock_gate u_tail_gate (
      .clk(clk_core),
      .enable(tail_load),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    fabric_header_t stored_head_header;
    logic [255:0]   stored_head_data;
    fabric_header_t stored_tail_header;
    logic [255:0]   stored_tail_data;

    always_ff @(posedge head_clk) begin
      if (head_from_tail) begin
        stored_head_header <= stored_tail_header;
        stored_head_data <= stored_tail_data;
      end else begin
        stored_head_header <= incoming;
        stored_head_data <= tx_data;
      end
    end

    always_ff @(posedge tail_clk) begin
      stored_tail_header <= incoming;
      stored_tail_data <= tx_data;
    end

    assign head_header[class_index] = stored_head_header;
    assign head_data[class_index] = stored_head_data;
  end

  // refusal and drops while the link is not up
  // The framer takes a head one cycle after choosing it, so a take that
  // races with the link going down wins and the head is not refused twice.
  logic refusing;
  logic req_head_valid;
  logic rsp_head_valid;
  logic drop_store;
  logic drop_rsp;

  assign req_head_valid = count[REQ] != 2'd0;
  assign rsp_head_valid = count[RSP] != 2'd0;
  assign drop_store = req_head_valid && !link_up && !req_take && !refusing
                      && head_header[REQ].opcode != OP_LOAD;
  assign drop_rsp = rsp_head_valid && !link_up && !rsp_take;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      refusing <= 1'b0;
    end else if (refusing) begin
      refusing <= !refuse_ready;
    end else begin
      refusing <= req_head_valid && !link_up && !req_take && head_header[REQ].opcode == OP_LOAD;
    end
  end

  assign refuse_valid = refusing;
  assign refuse_node = head_header[REQ].node;
  assign refuse_tag = head_header[REQ].tag;

  assign pop[REQ] = req_take || drop_store || (refusing && refuse_ready);
  assign pop[RSP] = rsp_take || drop_rsp;

  assign req_valid = req_head_valid && link_up && !refusing;
  assign req_header = head_header[REQ];
  assign req_data = head_data[REQ];
  assign rsp_valid = rsp_head_valid && link_up;
  assign rsp_header = head_header[RSP];
  assign rsp_data = head_data[RSP];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rsp_arrived <= 1'b0;
      discard_store <= 1'b0;
      discard_rsp <= 1'b0;
    end else begin
      rsp_arrived <= write[RSP];
      discard_store <= drop_store;
      discard_rsp <= drop_rsp;
    end
  end

  // credit return
  // Every freed entry owes the top one credit pulse, and the first two of
  // each class are owed once the ledger has been cleared after reset.
  logic       credits_started;
  logic [1:0] owed [2];
  logic [1:0] credit_pulse;

  assign tx_credit_req = credit_pulse[REQ];
  assign tx_credit_rsp = credit_pulse[RSP];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      credits_started <= 1'b0;
      owed[REQ] <= 2'd0;
      owed[RSP] <= 2'd0;
      credit_pulse <= 2'b00;
    end else begin
      credits_started <= credits_started || ledger_cleared;
      for (int class_index = 0; class_index < 2; class_index++) begin
        credit_pulse[class_index] <= owed[class_index] != 2'd0;
        if (ledger_cleared && !credits_started) begin
          owed[class_index] <= 2'd2;
        end else begin
          owed[class_index] <= owed[class_index] + {1'b0, pop[class_index]}
                               - {1'b0, owed[class_index] != 2'd0};
        end
      end
    end
  end

endmodule
