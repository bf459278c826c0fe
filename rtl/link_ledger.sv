module link_ledger
  import link_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // The gates of these clocks sit in link_port, so that the ledger elaborates
  // alone in its forwarding proof.
  input  logic        used_clk,
  input  logic        search_clk,
  input  logic        alloc_clk,
  input  logic        lookup_clk,
  input  logic        count_clk,
  output logic        used_enable,
  output logic        search_enable,
  output logic        lookup_enable,
  output logic        count_enable,
  input  logic [4:0]  cfg_dest_limit,

  output logic        cleared,

  output logic        alloc_ready,
  output logic [7:0]  dest_open,
  output logic [LINK_TAG_BITS-1:0] alloc_tag,
  input  logic        alloc_valid,
  input  logic [DEST_BITS-1:0] alloc_dest,
  input  logic [7:0]  alloc_node,
  input  logic [6:0]  alloc_fabric_tag,

  input  logic        rsp_lookup_valid,
  input  logic [LINK_TAG_BITS-1:0] rsp_lookup_tag,
  output logic        lookup_done,
  output logic        lookup_ok,
  output logic [7:0]  lookup_node,
  output logic [6:0]  lookup_tag,

  input  logic        flush_start,
  output logic        flush_busy,
  output logic        flush_rsp_valid,
  output logic [7:0]  flush_rsp_node,
  output logic [6:0]  flush_rsp_tag,
  input  logic        flush_rsp_ready,

  output logic        sram_read,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  input  logic [31:0] sram_read_data
);

  typedef enum logic [2:0] {
    CLEAR,
    RUN,
    DRAIN,
    SWEEP_READ,
    SWEEP_WAIT,
    SWEEP_CHECK,
    SWEEP_RESPOND,
    SWEEP_ZERO
  } ledger_state_t;

  ledger_state_t state;
  logic [7:0] index;

  // entry layout
  function automatic logic [31:0] entry_word(input logic [7:0] node, input logic [6:0] fabric_tag, input logic [2:0] dest);
    return {1'b1, 8'd0, node, fabric_tag, 5'd0, dest};
  endfunction

  // tag bitmap and free tag search
  // The search takes two registered stages, lowest free tag in each group of
  // 16 and then the lowest group; its result is two cycles old, which is
  // covered because an allocation holds off the next one for longer.
  logic [127:0] tag_used;
  logic         bitmap_written;
  logic [7:0]   group_free;
  logic [3:0]   group_first [8];
  logic         tag_free;
  logic [6:0]   free_tag;

  // The search stage follows the bitmap one cycle later, so it loads only in
  // the cycle after a bitmap write. bitmap_written is 1 after reset for the
  // first search.
  assign search_enable = bitmap_written;

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [15:0] used;
    logic [3:0]  first;

    assign used = tag_used[16*group +: 16];

    always_comb begin
      first = 4'd0;
      for (int slot = 15; slot >= 0; slot--) begin
        if (!used[slot]) begin
          first = 4'(slot);
        end
      end
    end

    always_ff @(posedge search_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_free[group] <= 1'b0;
        group_first[group] <= 4'd0;
      end else begin
        group_free[group] <= ~&used;
        group_first[group] <= first;
      end
    end
  end

  logic [2:0] first_group;

  always_comb begin
    first_group = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_free[group]) begin
        first_group = 3'(group);
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      tag_free <= 1'b0;
      free_tag <= 7'd0;
    end else begin
      tag_free <= |group_free;
      free_tag <= {first_group, group_first[first_group]};
    end
  end

  assign alloc_tag = free_tag;

  // pending work
  logic       inc_pending;
  logic [2:0] inc_dest;
  logic       dec_pending;
  logic [2:0] dec_dest;
  logic       alloc_write_pending;
  logic [6:0] alloc_write_tag;
  logic [31:0] alloc_write_word;
  logic       retire_write_pending;
  logic [6:0] retire_write_tag;

  // count read-modify-write pipeline
  logic       count_read_valid;
  logic       count_read_inc;
  logic [2:0] count_read_dest;
  logic       count_data_valid;
  logic       count_data_inc;
  logic [2:0] count_data_dest;
  logic       count_write_valid;
  logic [2:0] count_write_dest;
  logic [4:0] count_write_value;
  logic       count_written_valid;
  logic [2:0] count_written_dest;
  logic [4:0] count_written_value;

  // lookup pipeline
  logic       lookup_read_valid;
  logic [6:0] lookup_read_tag;
  logic       lookup_data_valid;
  logic [6:0] lookup_data_tag;

  // port choice
  logic issue_count_write;
  logic issue_count_read;
  logic issue_retire_write;
  logic issue_alloc_write;
  logic issue_state_access;
  logic port_free;

  always_comb begin
    issue_count_write = 1'b0;
    issue_count_read = 1'b0;
    issue_retire_write = 1'b0;
    issue_alloc_write = 1'b0;
    issue_state_access = 1'b0;
    if (!rsp_lookup_valid) begin
      if (count_write_valid) begin
        issue_count_write = 1'b1;
      end else if ((inc_pending || dec_pending) && !count_read_valid) begin
        issue_count_read = 1'b1;
      end else if (retire_write_pending) begin
        issue_retire_write = 1'b1;
      end else if (alloc_write_pending) begin
        issue_alloc_write = 1'b1;
      end else begin
        issue_state_access = 1'b1;
      end
    end
  end

  assign port_free = issue_state_access;

  // sram access
  logic [2:0] count_read_choice;
  logic       count_read_choice_inc;

  assign count_read_choice_inc = inc_pending;
  assign count_read_choice = inc_pending ? inc_dest : dec_dest;

  always_comb begin
    sram_read = 1'b0;
    sram_write = 1'b0;
    sram_address = 8'd0;
    sram_write_data = 32'd0;
    if (rsp_lookup_valid) begin
      sram_read = 1'b1;
      sram_address = {1'b0, rsp_lookup_tag};
    end else if (issue_count_write) begin
      sram_write = 1'b1;
      sram_address = {5'b10000, count_write_dest};
      sram_write_data = {27'd0, count_write_value};
    end else if (issue_count_read) begin
      sram_read = 1'b1;
      sram_address = {5'b10000, count_read_choice};
    end else if (issue_retire_write) begin
      sram_write = 1'b1;
      sram_address = {1'b0, retire_write_tag};
    end else if (issue_alloc_write) begin
      sram_write = 1'b1;
      sram_address = {1'b0, alloc_write_tag};
      sram_write_data = alloc_write_word;
    end else begin
      sram_address = index;
      case (state)
        CLEAR, SWEEP_ZERO: sram_write = 1'b1;
        SWEEP_READ: sram_read = 1'b1;
        default: sram_address = index;
      endcase
    end
  end

  // count forwarding
  // A count read does not see the write waiting in count_write or the one
  // issued in the cycle after it, so the newer of those two wins.
  logic [4:0] count_base;
  logic [4:0] count_next;

  always_comb begin
    if (count_write_valid && count_write_dest == count_data_dest) begin
      count_base = count_write_value;
    end else if (count_written_valid && count_written_dest == count_data_dest) begin
      count_base = count_written_value;
    end else begin
      count_base = sram_read_data[4:0];
    end
    count_next = count_data_inc ? count_base + 5'd1 : count_base - 5'd1;
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count_read_valid <= 1'b0;
      count_read_inc <= 1'b0;
      count_read_dest <= 3'd0;
      count_data_valid <= 1'b0;
      count_data_inc <= 1'b0;
      count_data_dest <= 3'd0;
      count_write_valid <= 1'b0;
      count_written_valid <= 1'b0;
      dest_open <= 8'hFF;
    end else begin
      count_read_valid <= issue_count_read;
      count_read_inc <= count_read_choice_inc;
      count_read_dest <= count_read_choice;
      count_data_valid <= count_read_valid;
      count_data_inc <= count_read_inc;
      count_data_dest <= count_read_dest;
      count_written_valid <= issue_count_write;

      if (count_data_valid) begin
        count_write_valid <= 1'b1;
        dest_open[count_data_dest] <= count_next < cfg_dest_limit;
      end else if (issue_count_write) begin
        count_write_valid <= 1'b0;
      end

      if (state == SWEEP_ZERO && port_free && index == 8'd135) begin
        dest_open <= 8'hFF;
      end
    end
  end

  // A count write waits at least a cycle in count_write, so count_written
  // changes only while count_write_valid is high.
  assign count_enable = count_data_valid || count_write_valid;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_write_dest <= 3'd0;
      count_write_value <= 5'd0;
      count_written_dest <= 3'd0;
      count_written_value <= 5'd0;
    end else begin
      count_written_dest <= count_write_dest;
      count_written_value <= count_write_value;

      if (count_data_valid) begin
        count_write_dest <= count_data_dest;
        count_write_value <= count_next;
      end
    end
  end

  // allocation, on the gate of alloc_valid
  always_ff @(posedge alloc_clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_dest <= 3'd0;
      alloc_write_tag <= 7'd0;
      alloc_write_word <= 32'd0;
    end else begin
      inc_dest <= alloc_dest;
      alloc_write_tag <= free_tag;
      alloc_write_word <= entry_word(alloc_node, alloc_fabric_tag, alloc_dest);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      inc_pending <= 1'b0;
      alloc_write_pending <= 1'b0;
    end else begin
      if (alloc_valid) begin
        inc_pending <= 1'b1;
        alloc_write_pending <= 1'b1;
      end else begin
        if (issue_count_read && count_read_choice_inc) begin
          inc_pending <= 1'b0;
        end
        if (issue_alloc_write) begin
          alloc_write_pending <= 1'b0;
        end
      end
    end
  end

  assign alloc_ready = state == RUN && tag_free && !inc_pending && !alloc_write_pending
                       && !(count_read_valid && count_read_inc) && !(count_data_valid && count_data_inc);

  // lookup and retire
  logic lookup_hit;
  logic [10:0] unused_word_bits;

  assign unused_word_bits = {sram_read_data[30:23], sram_read_data[7:5]};

  // The bitmap refuses a second response for a tag whose retire write is still queued.
  // A lookup in flight when a restart begins finishes in DRAIN, which waits for it.
  assign lookup_hit = lookup_data_valid && (state == RUN || state == DRAIN) && sram_read_data[31]
                      && tag_used[lookup_data_tag];

  // The lookup stages load only while a lookup is in flight. Their tags still
  // equal an ungated stage's, and lookup_node and lookup_tag are read only
  // with lookup_done.
  assign lookup_enable = rsp_lookup_valid || lookup_read_valid || lookup_data_valid;

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_read_tag <= 7'd0;
      lookup_data_tag <= 7'd0;
      lookup_node <= 8'd0;
      lookup_tag <= 7'd0;
      dec_dest <= 3'd0;
      retire_write_tag <= 7'd0;
    end else begin
      lookup_read_tag <= rsp_lookup_tag;
      lookup_data_tag <= lookup_read_tag;
      lookup_node <= sram_read_data[22:15];
      lookup_tag <= sram_read_data[14:8];
      if (lookup_hit) begin
        dec_dest <= sram_read_data[2:0];
        retire_write_tag <= lookup_data_tag;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lookup_read_valid <= 1'b0;
      lookup_data_valid <= 1'b0;
      lookup_done <= 1'b0;
      lookup_ok <= 1'b0;
      dec_pending <= 1'b0;
      retire_write_pending <= 1'b0;
    end else begin
      lookup_read_valid <= rsp_lookup_valid;
      lookup_data_valid <= lookup_read_valid;
      lookup_done <= lookup_data_valid;
      lookup_ok <= lookup_hit;

      if (lookup_hit) begin
        dec_pending <= 1'b1;
        retire_write_pending <= 1'b1;
      end else begin
        if (issue_count_read && !count_read_choice_inc) begin
          dec_pending <= 1'b0;
        end
        if (issue_retire_write) begin
          retire_write_pending <= 1'b0;
        end
      end
    end
  end

  // bitmap updates
  // The gate opens on lookup_data_valid rather than lookup_hit, which waits
  // for the SRAM read data and would come too late for the gate.
  assign used_enable = alloc_valid || lookup_data_valid || (state == SWEEP_ZERO && index == 8'd135);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bitmap_written <= 1'b1;
    end else begin
      bitmap_written <= used_enable;
    end
  end

  always_ff @(posedge used_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_used <= '0;
    end else begin
      if (state == SWEEP_ZERO && port_free && index == 8'd135) begin
        tag_used <= '0;
      end else begin
        if (alloc_valid) begin
          tag_used[free_tag] <= 1'b1;
        end
        if (lookup_hit) begin
          tag_used[lookup_data_tag] <= 1'b0;
        end
      end
    end
  end

  // clear after reset, flush on restart
  logic pipeline_idle;

  assign pipeline_idle = !inc_pending && !dec_pending && !count_read_valid && !count_data_valid
                         && !count_write_valid && !alloc_write_pending && !retire_write_pending
                         && !lookup_read_valid && !lookup_data_valid;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      index <= 8'd0;
      cleared <= 1'b0;
      flush_rsp_valid <= 1'b0;
      flush_rsp_node <= 8'd0;
      flush_rsp_tag <= 7'd0;
    end else begin
      case (state)
        CLEAR: begin
          if (port_free) begin
            index <= index + 8'd1;
            if (index == 8'd135) begin
              state <= RUN;
              cleared <= 1'b1;
            end
          end
        end
        RUN: begin
          index <= 8'd0;
          if (flush_start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_idle) begin
            state <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          if (port_free) begin
            state <= SWEEP_WAIT;
          end
        end
        SWEEP_WAIT: begin
          state <= SWEEP_CHECK;
        end
        SWEEP_CHECK: begin
          if (sram_read_data[31]) begin
            flush_rsp_valid <= 1'b1;
            flush_rsp_node <= sram_read_data[22:15];
            flush_rsp_tag <= sram_read_data[14:8];
            state <= SWEEP_RESPOND;
          end else if (index == 8'd127) begin
            index <= 8'd128;
            state <= SWEEP_ZERO;
          end else begin
            index <= index + 8'd1;
            state <= SWEEP_READ;
          end
        end
        SWEEP_RESPOND: begin
          if (flush_rsp_ready) begin
            flush_rsp_valid <= 1'b0;
            state <= SWEEP_ZERO;
          end
        end
        SWEEP_ZERO: begin
          // after a valid entry one word is zeroed, then the sweep goes on;
          // from word 128 on every destination count is zeroed in turn
          if (port_free) begin
            index <= index + 8'd1;
            if (index == 8'd135) begin
              state <= RUN;
            end else if (index < 8'd127) begin
              state <= SWEEP_READ;
            end
          end
        end
        default: state <= RUN;
      endcase
    end
  end

  // a flush asked for while clearing is covered by the clear
  assign flush_busy = state != RUN || flush_start;

  // lookups come at most once per slot, so no retire overtakes an earlier one
  retire_not_overtaken: assert property (@(posedge clk_core) disable iff (!rst_n)
      lookup_hit |-> !dec_pending && !retire_write_pending);
  alloc_only_when_ready: assert property (@(posedge clk_core) disable iff (!rst_n)
      alloc_valid |-> alloc_ready);
  count_write_not_overtaken: assert property (@(posedge clk_core) disable iff (!rst_n)
      count_data_valid && count_write_valid |-> issue_count_write);

endmodule
