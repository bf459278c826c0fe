module link_control
  import link_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  input  logic rx_lock,
  input  logic rx_good,
  input  logic [3:0] rx_good_opcode,
  input  logic rx_init,
  input  logic rx_init_ack,
  input  logic rx_buffers_empty,
  input  logic rx_load_delivered,
  input  logic rsp_arrived,
  input  logic ledger_busy,
  input  logic init_sent,
  input  logic down_request,

  output logic link_up,
  output logic link_init,
  output logic link_accept,
  output logic link_start,
  output logic init_flag,
  output logic flush_start,
  output logic link_down
);

  typedef enum logic [1:0] {
    QUIESCE,
    INIT,
    UP
  } link_state_t;

  localparam logic [6:0] QUIESCE_CYCLES = 7'd64;

  link_state_t state;
  logic        lock_held;
  logic        lock_lost;
  logic        sent_init;
  logic [7:0]  loads_open;
  logic [6:0]  settle;

  assign lock_lost = lock_held && !rx_lock;

  // loads delivered to the fabric and not yet answered on the transmit bus
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      loads_open <= 8'd0;
    end else if (rx_load_delivered && !rsp_arrived) begin
      loads_open <= loads_open + 8'd1;
    end else if (rsp_arrived && !rx_load_delivered && loads_open != 8'd0) begin
      loads_open <= loads_open - 8'd1;
    end
  end

  // link state
  logic restart;
  logic far_up;

  // Lock loss restarts only a link that is up. Quiesce outlasts the far end's
  // 256-cycle lock timeout, so an end in init that went back to quiesce on
  // losing lock would alternate with the far end forever.
  assign restart = state == UP && (lock_lost || down_request || (rx_init && !rx_init_ack));
  // With the flag set, a control or numbered frame shows that the far end is
  // up. It may have gone up on our init and never send one with the flag set.
  assign far_up = rx_init ? rx_init_ack && sent_init : rx_good && carries_fields(rx_good_opcode) && init_flag;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= QUIESCE;
      lock_held <= 1'b0;
      sent_init <= 1'b0;
      init_flag <= 1'b0;
      settle <= 7'd0;
      link_start <= 1'b0;
      flush_start <= 1'b0;
      link_down <= 1'b0;
    end else begin
      lock_held <= rx_lock;
      link_start <= 1'b0;
      flush_start <= 1'b0;

      if (restart) begin
        state <= QUIESCE;
        settle <= 7'd0;
        flush_start <= 1'b1;
        link_down <= 1'b1;
      end else begin
        case (state)
          QUIESCE: begin
            // the settle time lets every frame already on the lanes arrive
            if (lock_lost) begin
              settle <= 7'd0;
            end else if (settle != QUIESCE_CYCLES) begin
              settle <= settle + 7'd1;
            end else if (!ledger_busy && rx_buffers_empty && loads_open == 8'd0) begin
              state <= INIT;
              link_start <= 1'b1;
              sent_init <= 1'b0;
              init_flag <= 1'b0;
            end
          end
          INIT: begin
            if (init_sent) begin
              sent_init <= 1'b1;
            end
            if (far_up) begin
              state <= UP;
              link_down <= 1'b0;
            end else if (rx_init) begin
              init_flag <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign link_up = state == UP;
  assign link_init = state == INIT;

  // the frame that brings the port up is taken as in the up state
  assign link_accept = state == UP || (state == INIT && init_flag);

endmodule
