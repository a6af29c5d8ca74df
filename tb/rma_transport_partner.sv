// ---------------------------------------------------------------------------
// rma_transport_partner.sv : network transport partner of one port
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rma_transport_partner (
  input  logic         clk_core,
  input  logic         port_phase,
  output logic         in_valid,
  output logic [255:0] in_data,
  input  logic         in_credit,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  output logic         out_credit,
  input  logic         link_up,
  output logic         peer_up
);

  localparam int INGRESS_SLOTS = 16;
  localparam int LINK_WAIT     = 4;
  localparam int STOP_EDGES    = 4;

  // Knobs
  bit enable          = 1;
  int send_percent    = 100;
  bit hold            = 0;
  int put_gap         = 0;
  int egress_capacity = 16;
  int credit_mode     = 0;
  int credit_interval = 4;
  int credit_percent  = 50;
  int drop_cycles     = 0;
  int clear_cycles    = 3;
  bit drop_in_put     = 0;
  bit monitor_enable  = 0;
  bit active          = 0;

  // Link case knobs
  int egress_start    = LINK_WAIT;
  int credit_budget   = -1;
  bit stop_on_down    = 0;
  int drop_on_flit    = 0;
  bit short_drop      = 0;

  // Flits to send: kind 0 request, 1 put header, 2 put data
  logic [255:0] send_data [$];
  int           send_id   [$];
  int           send_kind [$];

  // Sent requests and received flits for the scoreboard
  int           sent_id         [$];
  int           sent_edge       [$];
  int           dropped_id      [$];
  logic [255:0] receive_data    [$];
  int           receive_edge    [$];
  bit           receive_discard [$];

  // Counters
  int      edge_count      = 0;
  int      link_up_count   = 0;
  int      link_down_count = 0;
  int      flits_sent      = 0;
  int      flits_received  = 0;
  realtime link_up_time    = 0;
  int      errors          = 0;
  string   error_text [$];

  // Link and credit state
  bit  link_is_up       = 0;
  int  link_up_edge     = 0;
  int  peer_low_edges   = 0;
  bit  last_link_up     = 0;
  int  ingress_credits  = 0;
  int  egress_granted   = 0;
  int  egress_received  = 0;
  int  granted_history [4] = '{0, 0, 0, 0};
  int  peer_wait        = 0;
  int  put_header_edge  = 0;
  bit  put_open         = 0;
  bit  get_data_next    = 0;
  bit  peer_was_low     = 0;
  bit  down_by_port     = 0;
  int  flit_drops       = 0;
  int  short_drops      = 0;

  // Pin state, driven at the falling edge of clk_core
  bit           drive_valid  = 0;
  logic [255:0] drive_data   = '0;
  bit           drive_credit = 0;
  bit           drive_peer   = 0;

  initial begin
    in_valid   = 0;
    in_data    = '0;
    out_credit = 0;
    peer_up    = 0;
  end

  function automatic void report(input string text);
    errors++;
    if (error_text.size() < 20)
      error_text.push_back($sformatf("%0t partner: %s", $realtime, text));
  endfunction

  function automatic void push(input int id, input int kind, input logic [255:0] flit);
    send_id.push_back(id);
    send_kind.push_back(kind);
    send_data.push_back(flit);
  endfunction

  function automatic void clear_queue();
    send_id.delete();
    send_kind.delete();
    send_data.delete();
    put_open = 0;
  endfunction

  function automatic void link_defaults();
    enable          = 1;
    hold            = 0;
    send_percent    = 100;
    put_gap         = 0;
    credit_mode     = 0;
    egress_capacity = 16;
    drop_cycles     = 0;
    drop_in_put     = 0;
    egress_start    = LINK_WAIT;
    credit_budget   = -1;
    stop_on_down    = 0;
    drop_on_flit    = 0;
    short_drop      = 0;
  endfunction

  function automatic bit idle();
    return send_id.size() == 0 && !put_open;
  endfunction

  // Both sides drop their counts and partial packets
  function automatic void link_down(input bit by_port);
    link_is_up      = 0;
    down_by_port    = by_port;
    if (stop_on_down)
      credit_budget = 0;
    link_down_count++;
    ingress_credits = 0;
    egress_granted  = 0;
    egress_received = 0;
    granted_history = '{0, 0, 0, 0};
    get_data_next   = 0;
    if (put_open && send_kind.size() > 0 && send_kind[0] == 2) begin
      dropped_id.push_back(send_id[0]);
      void'(send_id.pop_front());
      void'(send_kind.pop_front());
      void'(send_data.pop_front());
    end
    put_open = 0;
  endfunction

  always @(posedge clk_core) begin
    bit link_now;
    bit need_two;
    int available;

    if (port_phase === 1'b1 && active) begin
      edge_count++;
      link_now = link_up === 1'b1 && peer_up;
      if (peer_up)
        peer_low_edges = 0;
      else
        peer_low_edges++;

      // The port drives nothing in the cycle after an edge with peer_up low
      if (peer_was_low && monitor_enable) begin
        if (in_credit === 1'b1)
          report("in_credit driven in the cycle after an edge with peer_up low");
        if (out_valid === 1'b1)
          report("out_valid driven in the cycle after an edge with peer_up low");
      end
      peer_was_low = !peer_up;

      // Link state
      if (link_is_up && !link_now)
        link_down(link_up !== 1'b1);
      if (!link_is_up && link_now) begin
        link_is_up   = 1;
        link_up_edge = edge_count;
        link_up_count++;
        link_up_time = $realtime;
      end

      // Ingress credits
      if (in_credit === 1'b1) begin
        if (link_up !== 1'b1) begin
          if (monitor_enable)
            report("in_credit high while link_up is low");
        end else if (peer_low_edges >= STOP_EDGES) begin
          if (monitor_enable)
            report("in_credit high while peer_up has been low for four edges");
        end else if (link_is_up) begin
          if (edge_count < link_up_edge + LINK_WAIT && monitor_enable)
            report($sformatf("credit %0d edges after the link came up",
                             edge_count - link_up_edge));
          ingress_credits++;
          if (ingress_credits > INGRESS_SLOTS && monitor_enable)
            report($sformatf("%0d ingress credits outstanding", ingress_credits));
        end
      end

      // Egress flits
      if (out_valid === 1'b1) begin
        if (link_up !== 1'b1) begin
          if (monitor_enable)
            report("out_valid high while link_up is low");
        end else if (peer_low_edges >= STOP_EDGES) begin
          if (monitor_enable)
            report("out_valid high while peer_up has been low for four edges");
        end else if (!link_is_up) begin
          receive_data.push_back(out_data);
          receive_edge.push_back(edge_count);
          receive_discard.push_back(1);
        end else begin
          need_two  = out_data[3:0] == 4'd2 && !get_data_next;
          available = granted_history[(edge_count + 2) % 4]
                      - egress_received;
          if (available < (need_two ? 2 : 1) && monitor_enable)
            report($sformatf("egress flit sent holding %0d credits", available));
          get_data_next = need_two;
          egress_received++;
          flits_received++;
          receive_data.push_back(out_data);
          receive_edge.push_back(edge_count);
          receive_discard.push_back(0);
        end
      end

      // Peer up, dropped for a while when the port drops its link
      if (!enable && (!put_open || drop_in_put))
        peer_wait = 0;
      else if (last_link_up && link_up !== 1'b1 && drop_cycles > 0)
        peer_wait = -drop_cycles;
      else if (peer_wait < clear_cycles)
        peer_wait++;
      last_link_up = link_up === 1'b1;
      drive_peer   = (enable || put_open && !drop_in_put) && peer_wait >= clear_cycles;
      if (short_drop && link_is_up && drive_peer && !put_open) begin
        drive_peer = 0;
        short_drop = 0;
        short_drops++;
      end
      if (!drive_peer && link_is_up)
        link_down(0);

      // Ingress flit
      drive_valid = 0;
      drive_data  = {$urandom, $urandom, $urandom, $urandom,
                     $urandom, $urandom, $urandom, $urandom};
      if (link_is_up && ingress_credits > 0 && send_id.size() > 0 && !hold
          && (send_kind[0] != 2 || edge_count >= put_header_edge + put_gap)
          && (send_kind[0] == 2 || $urandom_range(99) < send_percent)) begin
        drive_valid = 1;
        drive_data  = send_data[0];
        ingress_credits--;
        flits_sent++;
        if (send_kind[0] == 1) begin
          put_open        = 1;
          put_header_edge = edge_count;
        end else begin
          put_open = 0;
          sent_id.push_back(send_id[0]);
          sent_edge.push_back(edge_count + 1);
        end
        void'(send_id.pop_front());
        void'(send_kind.pop_front());
        void'(send_data.pop_front());
      end

      // Egress credits
      drive_credit = 0;
      if (link_is_up && edge_count >= link_up_edge + egress_start && credit_budget != 0
          && egress_granted - egress_received < egress_capacity) begin
        case (credit_mode)
          0:       drive_credit = 1;
          1:       drive_credit = edge_count % credit_interval == 0;
          default: drive_credit = $urandom_range(99) < credit_percent;
        endcase
      end
      if (drive_credit) begin
        egress_granted++;
        if (credit_budget > 0)
          credit_budget--;
      end
      granted_history[edge_count % 4] = egress_granted;
    end
  end

  // Peer_up falls in the cycle in which the port drives the chosen flit:
  // 1 a header, 2 the data flit of a get whose header was taken
  always @(negedge clk_core) begin
    if (drop_on_flit != 0 && active && link_is_up && drive_peer && !drive_valid && !put_open
        && out_valid === 1'b1 && get_data_next == (drop_on_flit == 2)) begin
      enable         = 0;
      drive_peer     = 0;
      drop_on_flit   = 0;
      flit_drops++;
    end
    in_valid   <= drive_valid;
    in_data    <= drive_data;
    out_credit <= drive_credit;
    peer_up    <= drive_peer;
  end

endmodule
