package link_top_model;
  import link_ref_model::*;

  // pin values that a fabric model drives for the next rising edge
  typedef struct packed {
    logic valid;
    logic [47:0] header;
    logic [255:0] data;
  } fabric_beat_t;

  typedef struct {
    logic [7:0] node;
    logic [7:0] response_node;
    logic [6:0] tag;
    logic [27:0] addr;
    int port;
    logic [2:0] dest;
    bit routed;
    bit far_error;
    bit at_risk;
    bit admitted;
    int size_limit;
    int issued;
  } local_load_t;

  // expected fabric outputs, registers and counters of the top
  class link_top_board extends link_board;
    request_stream to_partner[PORTS];
    request_stream to_fabric[PORTS];
    logic [5:0] route[256];
    int pool_size = 256;
    bit pool_check = 1;
    int pool_used = 0;
    int route_drops = 0;
    bit port_unstable[PORTS];
    int restarts[PORTS];
    bit error_choice[PORTS][LINK_TAGS];
    local_load_t loads[int];
    int load_key_by_addr[int];
    int tag_use[LINK_TAGS];

    int local_loads = 0;
    int local_stores = 0;
    int stores_to_port[PORTS];
    int responses_data = 0;
    int responses_error = 0;
    int fabric_requests = 0;
    int max_pool_used = 0;
    int admitted = 0;
    int max_admitted = 0;
    int worst_load_cycles = 0;
    int answer_cycle[int];
    logic [3:0] answer_opcode[int];
    int cycle = 0;

    function new();
      for (int port = 0; port < PORTS; port++) begin
        to_partner[port] = new($sformatf("requests to far end %0d", port));
        to_fabric[port] = new($sformatf("requests from far end %0d to fab_out_req", port));
        port_unstable[port] = 1;
        restarts[port] = 0;
        stores_to_port[port] = 0;
        for (int tag = 0; tag < LINK_TAGS; tag++) begin
          error_choice[port][tag] = 0;
        end
      end
      for (int node = 0; node < 256; node++) begin
        route[node] = 6'b000000;
      end
      for (int tag = 0; tag < LINK_TAGS; tag++) begin
        tag_use[tag] = 0;
      end
    endfunction

    function int load_key(logic [7:0] node, logic [6:0] tag);
      return int'({node, tag});
    endfunction

    // node of the response: the route entry's {000, port, dest}, or the node as sent where the
    // entry was invalid
    function logic [7:0] response_node(logic [7:0] node, logic [5:0] entry);
      return entry[5] ? far_node(int'(entry[4:3]), entry[2:0]) : node;
    endfunction

    // a beat taken on fab_in_req
    function void local_request(fabric_header_t header, logic [255:0] data);
      logic [5:0] entry;
      local_load_t load;
      int key;
      entry = route[header.node];
      if (header.opcode == OP_LOAD) begin
        local_loads++;
        pool_used++;
        if (pool_used > max_pool_used) begin
          max_pool_used = pool_used;
        end
        key = load_key(response_node(header.node, entry), header.tag);
        if (loads.exists(key)) begin
          link_report::error($sformatf("bench: load node %h tag %0d issued while another load with its response node is open",
                                       header.node, header.tag));
        end
        load.node = header.node;
        load.response_node = response_node(header.node, entry);
        load.tag = header.tag;
        load.addr = header.addr;
        load.routed = entry[5];
        load.port = int'(entry[4:3]);
        load.dest = entry[2:0];
        load.far_error = 0;
        load.admitted = 0;
        load.size_limit = pool_size;
        load.at_risk = entry[5] && port_unstable[entry[4:3]];
        load.issued = cycle;
        loads[key] = load;
        tag_use[header.tag]++;
        if (entry[5]) begin
          to_partner[load.port].push(OP_LOAD, load.dest, 7'h00, header.addr, '0, 0, load.at_risk);
          load_key_by_addr[int'(header.addr)] = key;
        end
      end else begin
        local_stores++;
        if (!entry[5]) begin
          route_drops++;
        end else begin
          stores_to_port[entry[4:3]]++;
          to_partner[entry[4:3]].push(OP_STORE, entry[2:0], 7'h00, header.addr, data, 0,
                                      port_unstable[entry[4:3]]);
        end
      end
    endfunction

    // A load is judged against the largest POOL_SIZE in force while it was inside the design,
    // since the design's own judgement falls somewhere in that time.
    function void set_pool_size(int size);
      pool_size = size;
      foreach (loads[key]) begin
        if (!loads[key].admitted && size > loads[key].size_limit) begin
          loads[key].size_limit = size;
        end
      end
    endfunction

    // a load seen past the pool: at a far end, or answered with an error
    function void admit(int key);
      if (loads[key].admitted) begin
        return;
      end
      loads[key].admitted = 1;
      admitted++;
      if (admitted > max_admitted) begin
        max_admitted = admitted;
      end
      if (pool_check && admitted > loads[key].size_limit) begin
        link_report::error($sformatf("load node %h tag %0d passed the pool with %0d other loads past it, POOL_SIZE %0d",
                                     loads[key].node, loads[key].tag, admitted - 1, loads[key].size_limit));
      end
    endfunction

    virtual function void request_received(int side, int port, link_frame_t frame);
      to_partner[port].observe(frame.header.opcode, frame.header.dest, frame.header.tag, frame.header.addr,
                               frame.data);
      if (frame.header.opcode == OP_LOAD && load_key_by_addr.exists(int'(frame.header.addr))) begin
        if (loads.exists(load_key_by_addr[int'(frame.header.addr)])) begin
          admit(load_key_by_addr[int'(frame.header.addr)]);
        end
      end
    endfunction

    virtual function void request_sent(int side, int port, link_frame_t frame);
      to_fabric[port].push(frame.header.opcode, frame.header.dest, frame.header.tag, frame.header.addr, frame.data,
                           1, 0);
    endfunction

    // requests that the near end must discard, in quiesce or in init
    bit unwanted[int];

    virtual function void request_after_stray_init(int side, int port, link_frame_t frame);
      unwanted[int'({port[1:0], frame.header.addr})] = 1;
    endfunction

    virtual function void far_answer(int side, int port, link_frame_t load, bit error);
      int key;
      if (load_key_by_addr.exists(int'(load.header.addr))) begin
        key = load_key_by_addr[int'(load.header.addr)];
        if (loads.exists(key)) begin
          loads[key].far_error = error;
        end
      end
    endfunction

    virtual function bit response_error_allowed(int side, int port, logic [6:0] tag);
      return error_choice[port][tag];
    endfunction

    virtual function void link_restart(int side, int port);
      to_partner[port].mark_risk();
      to_fabric[port].mark_risk();
      foreach (loads[key]) begin
        if (loads[key].routed && loads[key].port == port) begin
          loads[key].at_risk = 1;
        end
      end
      port_unstable[port] = 1;
      restarts[port]++;
    endfunction

    virtual function void link_stable(int side, int port);
      port_unstable[port] = 0;
    endfunction

    function void responder_answer(fabric_header_t header);
      error_choice[header.node[4:3]][header.tag] = (header.opcode == OP_ERROR_RSP);
    endfunction

    // a beat taken from fab_out_req; returns 1 for a load that the local fabric must answer
    function bit fabric_request(fabric_header_t header, logic [255:0] data);
      int port;
      fabric_requests++;
      port = int'(header.node[4:3]);
      if (header.node[7:5] != 3'b000 || header.reserved != 1'b0) begin
        link_report::error($sformatf("fab_out_req header %h: node %h must be {000, port, dest}, reserved bit 0",
                                     header, header.node));
      end
      if (!is_request_op(header.opcode)) begin
        link_report::error($sformatf("fab_out_req carries opcode %0d", header.opcode));
        return 0;
      end
      if (unwanted.exists(int'({header.node[4:3], header.addr}))) begin
        link_report::error($sformatf("fab_out_req %s addr %h: far end %0d sent it after an init with the flag clear, while the port was restarting",
                                     opcode_name(header.opcode), header.addr, port));
        return 0;
      end
      to_fabric[port].observe(header.opcode, header.node[2:0], header.tag, header.addr, data);
      return header.opcode == OP_LOAD;
    endfunction

    // a beat taken from fab_out_rsp
    function void fabric_response(fabric_header_t header, logic [255:0] data);
      int key;
      local_load_t load;
      logic [255:0] expected_data;
      key = load_key(header.node, header.tag);
      if (!loads.exists(key)) begin
        foreach (loads[other]) begin
          if (loads[other].tag == header.tag) begin
            link_report::error($sformatf("fab_out_rsp %s tag %0d carries node %h, expected %h for the load taken with node %h",
                                         opcode_name(header.opcode), header.tag, header.node,
                                         loads[other].response_node, loads[other].node));
            return;
          end
        end
        link_report::error($sformatf("fab_out_rsp %s node %h tag %0d answers no outstanding load",
                                     opcode_name(header.opcode), header.node, header.tag));
        return;
      end
      admit(key);
      load = loads[key];
      if (header.addr != 0 || header.reserved != 1'b0) begin
        link_report::error($sformatf("fab_out_rsp header %h: address and reserved bit must be 0", header));
      end
      if (header.opcode == OP_LOAD_RSP) begin
        responses_data++;
        if (!load.routed) begin
          link_report::error($sformatf("load node %h (invalid route) answered with data", header.node));
        end else if (load.far_error) begin
          link_report::error($sformatf("load node %h tag %0d answered with data where the far fabric sent an error",
                                       header.node, header.tag));
        end else begin
          expected_data = load_data(far_node(load.port, load.dest), load.addr);
          if (data != expected_data) begin
            link_report::error($sformatf("load node %h tag %0d addr %h (port %0d dest %0d): data %h, expected %h",
                                         header.node, header.tag, load.addr, load.port, load.dest, data[63:0],
                                         expected_data[63:0]));
          end
        end
      end else if (header.opcode == OP_ERROR_RSP) begin
        responses_error++;
        if (data != '0) begin
          link_report::error($sformatf("error response node %h tag %0d carries data", header.node, header.tag));
        end
        if (load.routed && !load.far_error && !load.at_risk) begin
          link_report::error($sformatf("load node %h tag %0d addr %h to port %0d answered with an error on a stable link",
                                       header.node, header.tag, load.addr, load.port));
        end
      end else begin
        link_report::error($sformatf("fab_out_rsp carries opcode %0d", header.opcode));
      end
      answer_cycle[key] = cycle;
      answer_opcode[key] = header.opcode;
      if (cycle - load.issued > worst_load_cycles) begin
        worst_load_cycles = cycle - load.issued;
      end
      loads.delete(key);
      admitted--;
      tag_use[load.tag]--;
      if (load.routed) begin
        load_key_by_addr.delete(int'(load.addr));
      end
      pool_used--;
    endfunction

    // the near end lost everything it held
    function void core_reset();
      loads.delete();
      load_key_by_addr.delete();
      for (int tag = 0; tag < LINK_TAGS; tag++) begin
        tag_use[tag] = 0;
      end
      pool_used = 0;
      admitted = 0;
      route_drops = 0;
      pool_size = 256;
      for (int node = 0; node < 256; node++) begin
        route[node] = 6'b000000;
      end
      for (int port = 0; port < PORTS; port++) begin
        to_partner[port].mark_risk();
        to_fabric[port].mark_risk();
        port_unstable[port] = 1;
        for (int tag = 0; tag < LINK_TAGS; tag++) begin
          error_choice[port][tag] = 0;
        end
      end
    endfunction

    function int loads_to_port(int port);
      int count;
      count = 0;
      foreach (loads[key]) begin
        if (loads[key].routed && loads[key].port == port) begin
          count++;
        end
      end
      return count;
    endfunction

    function void set_cycle(int now);
      cycle = now;
    endfunction

    function bit settled();
      if (loads.size() != 0) begin
        return 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (to_partner[port].required() != 0 || to_fabric[port].required() != 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void end_check(string step);
      int shown;
      shown = 0;
      foreach (loads[key]) begin
        if (shown < 4) begin
          link_report::error($sformatf("%s: load node %h tag %0d addr %h never answered", step, loads[key].node,
                                       loads[key].tag, loads[key].addr));
        end
        shown++;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (to_partner[port].required() != 0) begin
          link_report::error($sformatf("%s: %0d requests never reached far end %0d", step,
                                       to_partner[port].required(), port));
        end
        if (to_fabric[port].required() != 0) begin
          link_report::error($sformatf("%s: %0d requests from far end %0d never reached fab_out_req", step,
                                       to_fabric[port].required(), port));
        end
        to_partner[port].drop_risk();
        to_fabric[port].drop_risk();
      end
    endfunction
  endclass

  // local fabric: requests on fab_in_req
  class local_requester;
    link_top_board board;
    bit enable = 0;
    int load_percent = 50;
    int invalid_percent = 0;
    int gap = 0;
    int remaining = -1;
    bit [3:0] port_mask = 4'hF;
    logic [7:0] dest_mask = 8'hFF;
    bit paired = 1;
    bit alternate = 0;
    bit last_load[PORTS];
    bit any_node = 0;
    int pair_index = 0;
    logic [7:0] node_of[PORTS][DESTS];
    logic [7:0] invalid_nodes[$];

    bit valid = 0;
    bit driven = 0;
    fabric_header_t header = '0;
    logic [255:0] data = '0;
    logic [27:0] addr_counter = 0;
    logic [6:0] tag_counter = 0;
    int wait_count = 0;
    int accepted = 0;
    int accepted_per_port[PORTS];

    function new(link_top_board board);
      this.board = board;
      addr_counter = 28'($urandom);
      for (int port = 0; port < PORTS; port++) begin
        accepted_per_port[port] = 0;
        last_load[port] = 0;
      end
    endfunction

    function int next_port();
      for (int i = 0; i < 2 * PORTS; i++) begin
        int port;
        if (paired) begin
          port = pair_index / 2;
          pair_index = (pair_index + 1) % (2 * PORTS);
        end else begin
          port = $urandom_range(PORTS - 1);
        end
        if (port_mask[port]) begin
          return port;
        end
      end
      return -1;
    endfunction

    function int pick_dest();
      int choices[$];
      for (int dest = 0; dest < DESTS; dest++) begin
        if (dest_mask[dest]) begin
          choices.push_back(dest);
        end
      end
      return choices[$urandom_range(choices.size() - 1)];
    endfunction

    function void make_beat();
      int port;
      logic [7:0] node;
      bit tag_found;
      port = -1;
      if (any_node) begin
        node = 8'($urandom_range(255));
      end else if (invalid_nodes.size() > 0 && $urandom_range(99) < invalid_percent) begin
        node = invalid_nodes[$urandom_range(invalid_nodes.size() - 1)];
      end else begin
        port = next_port();
        if (port < 0) begin
          return;
        end
        node = node_of[port][pick_dest()];
      end
      header = '0;
      header.node = node;
      addr_counter = addr_counter + 1;
      header.addr = addr_counter;
      if (alternate && port >= 0 ? !last_load[port] : $urandom_range(99) < load_percent) begin
        if (port >= 0) begin
          last_load[port] = 1;
        end
        header.opcode = OP_LOAD;
        tag_found = 0;
        for (int i = 0; i < LINK_TAGS; i++) begin
          tag_counter = tag_counter + 1;
          if (board.tag_use[tag_counter] == 0) begin
            tag_found = 1;
            break;
          end
        end
        // every fabric tag is open: the load waits
        if (!tag_found) begin
          addr_counter = addr_counter - 1;
          return;
        end
        header.tag = tag_counter;
        data = '0;
      end else begin
        if (port >= 0) begin
          last_load[port] = 0;
        end
        header.opcode = OP_STORE;
        header.tag = 7'($urandom);
        data = random_data();
      end
      valid = 1;
      if (remaining > 0) begin
        remaining--;
      end
      wait_count = gap;
    endfunction

    // one cycle: ready as sampled with the valid that was driven
    function fabric_beat_t step(bit ready);
      fabric_beat_t beat;
      // only a beat that was on the pins at the edge can have been taken
      if (driven && valid && ready) begin
        board.local_request(header, data);
        if (board.route[header.node][5]) begin
          accepted_per_port[board.route[header.node][4:3]]++;
        end
        accepted++;
        valid = 0;
      end
      if (wait_count > 0) begin
        wait_count--;
      end
      if (!valid && enable && remaining != 0 && wait_count == 0) begin
        make_beat();
      end
      driven = valid;
      beat.valid = valid;
      beat.header = header;
      beat.data = data;
      return beat;
    endfunction

    // one beat placed on the channel at once, outside the generator
    function void force_beat(logic [3:0] opcode, logic [7:0] node, logic [6:0] tag);
      header = '0;
      header.opcode = opcode;
      header.node = node;
      header.tag = tag;
      addr_counter = addr_counter + 1;
      header.addr = addr_counter;
      data = (opcode == OP_STORE) ? random_data() : '0;
      valid = 1;
    endfunction
  endclass

  // local fabric: answers to loads from fab_out_req, on fab_in_rsp
  class local_responder;
    link_top_board board;
    pending_beat_t pending[$];
    int delay_min = 1;
    int delay_max = 8;
    int error_percent = 0;
    int hold_until = 0;
    bit valid = 0;
    fabric_header_t header = '0;
    logic [255:0] data = '0;
    int answered = 0;
    int cycle = 0;

    function new(link_top_board board);
      this.board = board;
    endfunction

    // the fabric drops its answers to loads taken before a core reset of the block
    function void drop_all();
      pending.delete();
      valid = 0;
    endfunction

    function void accept_load(fabric_header_t load);
      pending_beat_t answer;
      answer.header = '0;
      answer.header.node = load.node;
      answer.header.tag = load.tag;
      answer.due = cycle + $urandom_range(delay_max, delay_min);
      if ($urandom_range(99) < error_percent) begin
        answer.header.opcode = OP_ERROR_RSP;
        answer.data = '0;
      end else begin
        answer.header.opcode = OP_LOAD_RSP;
        answer.data = load_data(load.node, load.addr);
      end
      pending.push_back(answer);
    endfunction

    function fabric_beat_t step(bit ready, int now);
      fabric_beat_t beat;
      cycle = now;
      if (valid && ready) begin
        board.responder_answer(header);
        answered++;
        valid = 0;
      end
      if (!valid && cycle >= hold_until) begin
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i].due <= cycle) begin
            header = pending[i].header;
            data = pending[i].data;
            pending.delete(i);
            valid = 1;
            break;
          end
        end
      end
      beat.valid = valid;
      beat.header = header;
      beat.data = data;
      return beat;
    endfunction
  endclass

  // ready side of fab_out_req or fab_out_rsp, with the channel rules
  class fabric_sink;
    string name;
    int ready_percent = 100;
    int hold_until = 0;
    bit ready = 1;
    bit judge = 0;
    bit last_valid = 0;
    bit last_ready = 0;
    fabric_header_t last_header = '0;
    logic [255:0] last_data = '0;
    int beats = 0;
    int cycle = 0;

    function new(string name);
      this.name = name;
    endfunction

    // returns {beat taken, ready for the next edge}
    function logic [1:0] step(bit valid, fabric_header_t header, logic [255:0] data, int now, bit judging);
      bit taken;
      cycle = now;
      judge = judging;
      taken = valid && ready;
      if (judge && last_valid && !last_ready) begin
        if (!valid) begin
          link_report::error($sformatf("%s: valid withdrawn before ready", name));
        end else if (header != last_header || data != last_data) begin
          link_report::error($sformatf("%s: beat changed while waiting for ready", name));
        end
      end
      last_valid = valid;
      last_ready = ready;
      last_header = header;
      last_data = data;
      if (taken) begin
        beats++;
      end
      ready = (cycle >= hold_until) && ($urandom_range(99) < ready_percent);
      return {taken && judge, ready};
    endfunction
  endclass

endpackage
