module link_axi_regs (
  input  logic clk_axi,
  input  logic rst_axi_n,
  input  logic clk_core,
  input  logic config_rst_n,
  input  logic axi_phase,
  input  logic test_enable,

  input  logic axi_awvalid,
  input  logic [11:0] axi_awaddr,
  output logic axi_awready,
  input  logic axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_wready,
  output logic axi_bvalid,
  output logic [1:0] axi_bresp,
  input  logic axi_bready,
  input  logic axi_arvalid,
  input  logic [11:0] axi_araddr,
  output logic axi_arready,
  output logic axi_rvalid,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  input  logic axi_rready,

  output logic [9:0] pool_size,
  output logic [15:0] replay_timeout,
  output logic [4:0] dest_limit,
  output logic [3:0] down_limit,
  output logic [2:0] status_select,
  output logic config_write,
  input  logic [9:0] pool_used,
  input  logic pool_full,
  input  logic [31:0] route_drops,
  input  logic [3:0][31:0] status_data,

  output logic route_write,
  output logic [7:0] route_write_index,
  output logic [5:0] route_write_entry,
  output logic [7:0] route_read_index,
  input  logic [5:0] route_read_entry
);

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] POOL_SIZE = 10'h001;
  localparam logic [9:0] REPLAY_TIMEOUT = 10'h002;
  localparam logic [9:0] DEST_LIMIT = 10'h003;
  localparam logic [9:0] DOWN_LIMIT = 10'h004;
  localparam logic [9:0] POOL_USED = 10'h005;
  localparam logic [9:0] ROUTE_DROPS = 10'h006;
  localparam logic [9:0] STATUS_SELECT = 10'h007;
  localparam logic [9:0] STATUS_PORT0 = 10'h008;
  localparam logic [9:0] STATUS_PORT1 = 10'h009;
  localparam logic [9:0] STATUS_PORT2 = 10'h00A;
  localparam logic [9:0] STATUS_PORT3 = 10'h00B;
  localparam logic [1:0] ROUTE_PAGE = 2'b01;
  localparam logic [9:0] REVISION = 10'h00C;
  localparam logic [31:0] ID_VALUE = 32'h514C_4E4B;

  // Revision: the base layers' revision is fixed here; the metal revision comes
  // from one metal-programmable tie cell pair a bit, so that a change in metal
  // alone can set it.
  localparam logic [7:0] BASE_REVISION = 8'h14;
  localparam logic [3:0] METAL_REVISION = 4'd0;

  logic [3:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_metal_revision
    link_metal_bit #(.VALUE(METAL_REVISION[bit_index])) u_bit (.value(metal_revision[bit_index]));
  end

  // channel state
  logic awready;
  logic wready;
  logic arready;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic bvalid;
  logic rvalid;
  logic [9:0] write_address;
  logic [15:0] write_data;
  logic [1:0] write_strobe;
  logic [9:0] read_address;
  logic [31:0] rdata;
  logic write;
  logic read;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic register_write;
  logic config_clk;
  logic read_clk;

  assign write = aw_held & w_held & ~bvalid;
  assign read = ar_held & ~rvalid;

  // The register file runs on clk_core, so that clock edges reset it while clk_axi is
  // stopped, and is written at the clk_axi edge that raises bvalid. Reads pass read_hold,
  // loaded one clk_core cycle before that edge, so a read meeting a write returns the old
  // value.
  assign register_write = write & ~axi_phase;

  assign aw_held_next = (axi_awvalid & awready) | (aw_held & ~write);
  assign w_held_next = (axi_wvalid & wready) | (w_held & ~write);
  assign ar_held_next = (axi_arvalid & arready) | (ar_held & ~read);

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      awready <= ~aw_held_next;
      wready <= ~w_held_next;
      arready <= ~ar_held_next;
      bvalid <= write | (bvalid & ~axi_bready);
      rvalid <= read | (rvalid & ~axi_rready);
      if (read) begin
        rdata <= read_hold;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_awvalid && awready) begin
      write_address <= axi_awaddr[11:2];
    end
    if (axi_wvalid && wready) begin
      write_data <= axi_wdata[15:0];
      write_strobe <= axi_wstrb[1:0];
    end
    if (axi_arvalid && arready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  assign axi_awready = awready;
  assign axi_wready = wready;
  assign axi_arready = arready;
  assign axi_bvalid = bvalid;
  assign axi_bresp = 2'b00;
  assign axi_rvalid = rvalid;
  assign axi_rdata = rdata;
  assign axi_rresp = 2'b00;

  // configuration
  // The gate opens for word addresses 0 to 7, which hold every writable configuration
  // word, and in reset, so that simulation loads the reset values without an edge of
  // config_rst_n. The port stages load their copies in the cycle after config_write.
  assign config_write = register_write & (write_address[9:3] == 7'd0);

  link_clock_gate u_config_gate (
    .clk(clk_core),
    .enable(config_write | ~config_rst_n),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      pool_size <= 10'h100;
      replay_timeout <= 16'h0400;
      dest_limit <= 5'h10;
      down_limit <= 4'h8;
      status_select <= 3'd0;
    end else if (register_write) begin
      case (write_address)
        POOL_SIZE: begin
          if (write_strobe[0]) begin
            pool_size[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            pool_size[9:8] <= write_data[9:8];
          end
        end
        REPLAY_TIMEOUT: begin
          if (write_strobe[0]) begin
            replay_timeout[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            replay_timeout[15:8] <= write_data[15:8];
          end
        end
        DEST_LIMIT: begin
          if (write_strobe[0]) begin
            dest_limit <= write_data[4:0];
          end
        end
        DOWN_LIMIT: begin
          if (write_strobe[0]) begin
            down_limit <= write_data[3:0];
          end
        end
        STATUS_SELECT: begin
          if (write_strobe[0]) begin
            status_select <= write_data[2:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // route table page
  assign route_write = register_write & (write_address[9:8] == ROUTE_PAGE) & write_strobe[0];
  assign route_write_index = write_address[7:0];
  assign route_write_entry = write_data[5:0];
  assign route_read_index = read_address[7:0];

  // read data
  always_comb begin
    read_value = '0;
    case (read_address)
      ID: read_value = ID_VALUE;
      POOL_SIZE: read_value[9:0] = pool_size;
      REPLAY_TIMEOUT: read_value[15:0] = replay_timeout;
      DEST_LIMIT: read_value[4:0] = dest_limit;
      DOWN_LIMIT: read_value[3:0] = down_limit;
      POOL_USED: read_value[16:0] = {pool_full, 6'd0, pool_used};
      ROUTE_DROPS: read_value = route_drops;
      STATUS_SELECT: read_value[2:0] = status_select;
      STATUS_PORT0: read_value = status_data[0];
      STATUS_PORT1: read_value = status_data[1];
      STATUS_PORT2: read_value = status_data[2];
      STATUS_PORT3: read_value = status_data[3];
      REVISION: read_value[15:0] = {BASE_REVISION, 4'd0, metal_revision};
      default: begin
        if (read_address[9:8] == ROUTE_PAGE) begin
          read_value[5:0] = route_read_entry;
        end
      end
    endcase
  end

  // read hold
  link_clock_gate u_read_gate (
    .clk(clk_core),
    .enable(read & axi_phase),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  // read_hold is not loaded at the clk_core edge that is also a clk_axi edge, where
  // rdata takes it, so that simulation reads the same cycle as the timed netlist.
  always_ff @(posedge read_clk) begin
    if (read && axi_phase) begin
      read_hold <= read_value;
    end
  end

endmodule
