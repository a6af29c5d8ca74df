// ---------------------------------------------------------------------------
// rma_ref_model.sv : reference model and scoreboard of the unit
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

package rma_ref_model_pkg;

  import rma_pkg::*;

  typedef struct packed {
    logic [1:0]   port;
    logic [15:0]  source;
    logic [15:0]  tag;
    logic [3:0]   opcode;
    logic         fetch;
    logic         fence;
    logic         completion;
    logic [39:0]  address;
    logic [63:0]  operand;
    logic [63:0]  compare;
    logic [31:0]  byte_enable;
    logic [255:0] data;
  } request_t;

  // Request states
  localparam int CERTAIN   = 0;
  localparam int UNCERTAIN = 1;
  localparam int LOST      = 2;
  localparam int VOID      = 3;

  // Word kinds
  localparam int PRIVATE = 0;
  localparam int CHAIN   = 1;
  localparam int SUM     = 2;

  class rma_ref_model;

    // =======================================================================
    // State
    // =======================================================================

    // Requests, indexed by identifier
    request_t     request        [$];
    int           state          [$];
    bit           want_response  [$];
    bit           want_record    [$];
    bit           response_seen  [$];
    bit           record_seen    [$];
    bit           transit_lost   [$];
    bit           resend_ok      [$];
    bit           executed       [$];
    bit           chain_member   [$];
    bit           measure        [$];
    bit           is_sent        [$];
    int           sent_edge      [$];
    realtime      response_time  [$];
    realtime      record_time    [$];
    int           down_mark      [$];
    logic [63:0]  expected_value [$];
    logic [63:0]  observed_value [$];
    logic [255:0] expected_block [$];
    int           effect_first   [$];
    int           effect_count   [$];
    bit [36:0]    effect_word    [$];
    int           effect_index   [$];
    logic [63:0]  alternatives   [int][$];

    // Words, by address bits 39:3
    logic [63:0]  history        [bit [36:0]][$];
    logic [63:0]  host_value     [bit [36:0]];
    int           host_index     [bit [36:0]];
    int           uncertain_from [bit [36:0]];
    int           word_kind      [bit [36:0]];
    logic [3:0]   word_opcode    [bit [36:0]];
    logic [63:0]  chain_base     [bit [36:0]];
    int           chain_ops      [bit [36:0]][$];
    bit           chain_broken   [bit [36:0]];

    // Lookups and order
    int           tag_map        [int];
    int           response_order [int][$];
    int           record_order   [int][$];
    int           stream         [int][$];
    int           last_atomic    [bit [38:0]];
    int           watch_block    [bit [34:0]];
    bit [36:0]    need_word      [int][$];
    int           need_index     [int][$];
    int           next_tag       [4];
    int           await_data     [4];
    bit           data_next      [4];
    int           discard_get    [4];

    // Results
    int           open_count;
    int           errors;
    string        error_text [$];
    int           latency_max;
    int           latency_samples;
    int           responses      [4];
    int           records;
    int           fence_checks;
    int           chain_checks;
    int           word_checks;

    function new();
      open_count      = 0;
      errors          = 0;
      latency_max     = 0;
      latency_samples = 0;
      records         = 0;
      fence_checks    = 0;
      chain_checks    = 0;
      word_checks     = 0;
      foreach (next_tag[p]) begin
        next_tag[p]   = 1;
        await_data[p]  = -1;
        data_next[p]   = 0;
        discard_get[p] = -2;
        responses[p]   = 0;
      end
    endfunction

    function void report(string text);
      errors++;
      if (error_text.size() < 40)
        error_text.push_back($sformatf("%0t model: %s", $realtime, text));
    endfunction

    // =======================================================================
    // Operations
    // =======================================================================

    static function logic [63:0] atomic_result(logic [3:0] opcode, logic [63:0] old,
                                               logic [63:0] operand, logic [63:0] compare);
      case (opcode)
        OP_ADD:   return old + operand;
        OP_AND:   return old & operand;
        OP_OR:    return old | operand;
        OP_XOR:   return old ^ operand;
        OP_SMIN:  return $signed(old) < $signed(operand) ? old : operand;
        OP_SMAX:  return $signed(old) > $signed(operand) ? old : operand;
        OP_UMIN:  return old < operand ? old : operand;
        OP_UMAX:  return old > operand ? old : operand;
        OP_SWAP:  return operand;
        OP_CSWAP: return old == compare ? operand : old;
        default:  return old;
      endcase
    endfunction

    static function int bank_of(logic [39:0] address);
      return int'(address[6:5]);
    endfunction

    static function int stream_key(int port, int source, int bank);
      return (port << 20) | (source << 2) | bank;
    endfunction

    // =======================================================================
    // Words
    // =======================================================================

    function bit known_block(bit [34:0] block);
      return history.exists({block, 2'd0});
    endfunction

    function void touch_block(bit [34:0] block, logic [255:0] host_half);
      bit [36:0] word;
      for (int i = 0; i < 4; i++) begin
        word = {block, i[1:0]};
        if (!history.exists(word)) begin
          history[word].push_back(host_half[64*i +: 64]);
          host_value[word]     = host_half[64*i +: 64];
          host_index[word]     = 0;
          uncertain_from[word] = -1;
          word_kind[word]      = PRIVATE;
        end
      end
    endfunction

    function logic [63:0] current(bit [36:0] word);
      return history[word][history[word].size() - 1];
    endfunction

    function bit word_certain(bit [36:0] word);
      return uncertain_from[word] < 0;
    endfunction

    function bit block_certain(bit [34:0] block);
      for (int i = 0; i < 4; i++)
        if (!word_certain({block, i[1:0]}))
          return 0;
      return 1;
    endfunction

    // Shared words take one commutative opcode from any source
    function void make_shared(bit [36:0] word, int kind, logic [3:0] opcode);
      word_kind[word]    = kind;
      word_opcode[word]  = opcode;
      chain_base[word]   = current(word);
      chain_broken[word] = 0;
      chain_ops[word].delete();
      history[word].delete();
      history[word].push_back(chain_base[word]);
    endfunction

    // Host value at or after history index
    function bit host_at_least(bit [36:0] word, int index);
      for (int j = index; j < history[word].size(); j++)
        if (history[word][j] == host_value[word])
          return 1;
      return 0;
    endfunction

    // =======================================================================
    // Requests
    // =======================================================================

    function void set_open(int id, int delta);
      open_count += delta;
    endfunction

    function int is_open(int id);
      if (state[id] != CERTAIN)
        return 0;
      return int'(want_response[id] && !response_seen[id] && !transit_lost[id])
           + int'(want_record[id] && !record_seen[id]);
    endfunction

    function void add_effect(int id, bit [36:0] word, logic [63:0] value);
      history[word].push_back(value);
      effect_word.push_back(word);
      effect_index.push_back(history[word].size() - 1);
      effect_count[id]++;
    endfunction

    function int add_request(request_t r);
      int         id;
      bit [36:0]  word;
      bit [34:0]  block;
      logic [63:0] old;
      logic [63:0] value;
      logic [7:0]  mask;
      int         first;
      bit         watched;

      id = request.size();
      r.tag = next_tag[r.port][15:0];
      next_tag[r.port] = (next_tag[r.port] + 1) % 65536;
      tag_map[(int'(r.port) << 16) | int'(r.tag)] = id;

      request.push_back(r);
      state.push_back(CERTAIN);
      want_response.push_back(0);
      want_record.push_back(0);
      response_seen.push_back(0);
      record_seen.push_back(0);
      transit_lost.push_back(0);
      resend_ok.push_back(0);
      executed.push_back(0);
      chain_member.push_back(0);
      measure.push_back(0);
      is_sent.push_back(0);
      sent_edge.push_back(-1);
      response_time.push_back(0);
      record_time.push_back(0);
      down_mark.push_back(-1);
      expected_value.push_back('0);
      observed_value.push_back('0);
      expected_block.push_back('0);
      effect_first.push_back(effect_word.size());
      effect_count.push_back(0);

      if (!is_known(r.opcode))
        return id;

      word  = r.address[39:3];
      block = r.address[39:5];
      want_record[id] = r.completion;
      stream[stream_key(r.port, r.source, bank_of(r.address))].push_back(id);

      case (r.opcode)
        OP_PUT: begin
          // Only a put to a block untouched so far marks its own write
          watched = r.fence;
          for (int i = 0; i < 4; i++)
            if (history[{block, i[1:0]}].size() > 1)
              watched = 0;
          if (watched)
            add_fence_needs(id, r);
          for (int i = 0; i < 4; i++) begin
            mask = r.byte_enable[8*i +: 8];
            if (mask != 0) begin
              value = current({block, i[1:0]});
              for (int b = 0; b < 8; b++)
                if (mask[b])
                  value[8*b +: 8] = r.data[64*i + 8*b +: 8];
              add_effect(id, {block, i[1:0]}, value);
            end
          end
          if (watched)
            watch_block[block] = id;
        end
        OP_GET: begin
          want_response[id] = 1;
          for (int i = 0; i < 4; i++) begin
            word = {block, i[1:0]};
            expected_block[id][64*i +: 64] = current(word);
            if (!word_certain(word)) begin
              first = uncertain_from[word] > 0 ? uncertain_from[word] - 1 : 0;
              for (int j = first; j < history[word].size(); j++)
                alternatives[4*id + i].push_back(history[word][j]);
            end
          end
        end
        default: begin
          want_response[id] = r.fetch;
          if (word_kind[word] == PRIVATE) begin
            old = current(word);
            expected_value[id] = old;
            add_effect(id, word, atomic_result(r.opcode, old, r.operand, r.compare));
            last_atomic[{r.port, word}] = id;
          end else begin
            if (r.opcode != word_opcode[word])
              report($sformatf("bench: opcode %0d on a shared word of opcode %0d",
                               r.opcode, word_opcode[word]));
            history[word][0] = atomic_result(r.opcode, history[word][0], r.operand, r.compare);
            chain_member[id] = r.fetch;
            chain_ops[word].push_back(id);
          end
          if (r.completion)
            record_order[stream_key(r.port, r.source, bank_of(r.address))].push_back(id);
        end
      endcase

      if (want_response[id])
        response_order[stream_key(r.port, r.source, bank_of(r.address))].push_back(id);
      set_open(id, is_open(id));
      return id;
    endfunction

    // Words that the port dirtied with atomics known complete
    function void add_fence_needs(int id, request_t r);
      bit [36:0] word;
      int        atomic;
      foreach (last_atomic[key]) begin
        if (key[38:37] != r.port)
          continue;
        word   = key[36:0];
        atomic = last_atomic[key];
        if (state[atomic] != CERTAIN || word_kind[word] != PRIVATE || !word_certain(word))
          continue;
        if (request[atomic].source == r.source || executed[atomic] || response_seen[atomic]
            || record_seen[atomic]) begin
          need_word[id].push_back(word);
          need_index[id].push_back(effect_index[effect_first[atomic]]);
        end
      end
    endfunction

    // Header flit of a request
    function logic [255:0] header(int id);
      request_t    r;
      logic [255:0] flit;
      r    = request[id];
      flit = '0;
      flit[3:0]     = r.opcode;
      flit[4]       = r.fetch;
      flit[5]       = r.fence;
      flit[6]       = r.completion;
      flit[23:8]    = r.source;
      flit[39:24]   = r.tag;
      flit[79:40]   = r.address;
      flit[143:80]  = r.operand;
      flit[207:144] = r.compare;
      flit[239:208] = r.byte_enable;
      return flit;
    endfunction

    function void on_sent(int id, int edge_number);
      sent_edge[id] = edge_number;
      is_sent[id]   = 1;
    endfunction

    // =======================================================================
    // Lost and uncertain requests
    // =======================================================================

    function void set_state(int id, int new_state);
      set_open(id, -is_open(id));
      state[id] = new_state;
      set_open(id, is_open(id));
    endfunction

    function bit finished(int id);
      if (executed[id])
        return 1;
      if (want_response[id] && response_seen[id])
        return 1;
      if (want_record[id] && record_seen[id])
        return 1;
      return 0;
    endfunction

    function void mark_uncertain(int id, int down_count);
      bit [36:0] word;
      int        index;
      if (state[id] != CERTAIN || finished(id))
        return;
      set_state(id, UNCERTAIN);
      down_mark[id] = down_count;
      for (int e = effect_first[id]; e < effect_first[id] + effect_count[id]; e++) begin
        word  = effect_word[e];
        index = effect_index[e];
        if (uncertain_from[word] < 0 || index < uncertain_from[word])
          uncertain_from[word] = index;
      end
      if (is_atomic(request[id].opcode) && history.exists(request[id].address[39:3]))
        if (word_kind[request[id].address[39:3]] != PRIVATE)
          chain_broken[request[id].address[39:3]] = 1;
    endfunction

    // A partial put dropped at the link never executes
    function void mark_lost(int id);
      bit [36:0] word;
      if (state[id] == VOID || state[id] == LOST)
        return;
      set_state(id, LOST);
      for (int e = effect_first[id] + effect_count[id] - 1; e >= effect_first[id]; e--) begin
        word = effect_word[e];
        if (effect_index[e] == history[word].size() - 1)
          void'(history[word].pop_back());
        else
          report($sformatf("bench: dropped put %0d has later effects on word %h", id, word));
      end
      if (watch_block.exists(request[id].address[39:5]))
        watch_block.delete(request[id].address[39:5]);
    endfunction

    // Sent requests that are not known to have executed
    function void port_reset(int down_count [4]);
      for (int id = 0; id < request.size(); id++)
        if (is_sent[id])
          mark_uncertain(id, down_count[request[id].port]);
    endfunction

    // Every operation in flight is lost with its queued records, and host
    // memory is the truth
    function void core_reset_begin();
      for (int id = 0; id < request.size(); id++)
        if (state[id] == CERTAIN || state[id] == UNCERTAIN)
          set_state(id, VOID);
      response_order.delete();
      record_order.delete();
      stream.delete();
      last_atomic.delete();
      watch_block.delete();
      foreach (await_data[p]) begin
        await_data[p]  = -1;
        data_next[p]   = 0;
        discard_get[p] = -2;
      end
    endfunction

    function void resync(bit [36:0] word, logic [63:0] value);
      history[word].delete();
      history[word].push_back(value);
      host_value[word]     = value;
      host_index[word]     = 0;
      uncertain_from[word] = -1;
      if (word_kind[word] != PRIVATE) begin
        chain_base[word]   = value;
        chain_broken[word] = 0;
        chain_ops[word].delete();
      end
    endfunction

    // =======================================================================
    // Egress
    // =======================================================================

    function void mark_executed(int id);
      int key;
      int other;
      key = stream_key(request[id].port, request[id].source, bank_of(request[id].address));
      while (stream[key].size() > 0 && stream[key][0] <= id) begin
        other = stream[key].pop_front();
        executed[other] = 1;
      end
      if (request[id].fence)
        for (int b = 0; b < 4; b++) begin
          key = stream_key(request[id].port, request[id].source, b);
          while (stream.exists(key) && stream[key].size() > 0 && stream[key][0] < id) begin
            other = stream[key].pop_front();
            executed[other] = 1;
          end
        end
    endfunction

    function bit take_in_order(ref int order [int][$], input int key, input int id,
                               input bit record);
      int position;
      int other;
      bit good;
      good     = 1;
      position = -1;
      if (!order.exists(key))
        return 1;
      for (int i = 0; i < order[key].size(); i++)
        if (order[key][i] == id) begin
          position = i;
          break;
        end
      if (position < 0)
        return 1;
      for (int i = 0; i < position; i++) begin
        other = order[key][i];
        if (state[other] == CERTAIN && !transit_lost[other]
            && !(record ? record_seen[other] : response_seen[other] || resend_ok[other]))
          good = 0;
      end
      order[key].delete(position);
      while (order[key].size() > 0) begin
        other = order[key][0];
        if ((record ? record_seen[other] : response_seen[other]) || state[other] != CERTAIN
            || transit_lost[other])
          void'(order[key].pop_front());
        else
          break;
      end
      return good;
    endfunction

    function void check_block(int id, logic [255:0] data);
      bit [36:0]   word;
      logic [63:0] value;
      bit          found;
      for (int i = 0; i < 4; i++) begin
        word  = {request[id].address[39:5], i[1:0]};
        value = data[64*i +: 64];
        if (alternatives.exists(4*id + i)) begin
          found = 0;
          for (int j = 0; j < alternatives[4*id + i].size(); j++)
            if (alternatives[4*id + i][j] == value)
              found = 1;
          if (!found)
            report($sformatf("get tag %h word %h is %h, not a value it can hold",
                             request[id].tag, word, value));
          else if (!word_certain(word))
            resolve(word, value);
        end else if (value !== expected_block[id][64*i +: 64]) begin
          report($sformatf("get port %0d tag %h word %h is %h, expected %h", request[id].port,
                           request[id].tag, word, value, expected_block[id][64*i +: 64]));
        end
      end
    endfunction

    // A read settles an uncertain word
    function void resolve(bit [36:0] word, logic [63:0] value);
      int first;
      first = uncertain_from[word] > 0 ? uncertain_from[word] - 1 : 0;
      for (int j = history[word].size() - 1; j >= first; j--)
        if (history[word][j] == value) begin
          while (history[word].size() > j + 1)
            void'(history[word].pop_back());
          if (host_index[word] > j)
            host_index[word] = j;
          uncertain_from[word] = -1;
          return;
        end
    endfunction

    // A link drop or port reset can cut a get between its two flits. The
    // port sends a get cut at a drop of peer_up again whole, and a port
    // reset discards it.
    function void on_link_down(int port, bit by_port);
      int id;
      id = await_data[port];
      if (data_next[port] && id >= 0 && !transit_lost[id]) begin
        if (by_port)
          lose_in_transit(id);
        else
          send_again(id);
      end
      data_next[port]  = 0;
      await_data[port] = -1;
    endfunction

    function void lose_in_transit(int id);
      set_open(id, -is_open(id));
      transit_lost[id] = 1;
      set_open(id, is_open(id));
    endfunction

    // A copy sampled with the link down: the response is still owed
    function void send_again(int id);
      set_open(id, -is_open(id));
      response_seen[id] = 0;
      resend_ok[id]     = 1;
      set_open(id, is_open(id));
    endfunction

    function void on_egress(int port, logic [255:0] flit, int edge_number, bit discarded,
                            int down_count);
      int          id;
      int          key;
      logic [3:0]  opcode;
      logic [15:0] source;
      logic [15:0] tag;
      bit          fetch_expected;
      int          other;

      // Data flit of a get
      if (data_next[port]) begin
        data_next[port] = 0;
        id = await_data[port];
        await_data[port] = -1;
        if (id < 0)
          return;
        if (discarded) begin
          if (!transit_lost[id])
            send_again(id);
        end else if (!transit_lost[id]) begin
          check_block(id, flit);
        end
        return;
      end

      // The data flit of a discarded get header, in the next edge
      if (discarded && discard_get[port] == edge_number - 1) begin
        discard_get[port] = -2;
        return;
      end
      opcode = flit[3:0];
      source = flit[23:8];
      tag    = flit[39:24];
      discard_get[port] = discarded && opcode == OP_GET ? edge_number : -2;
      if (opcode == OP_GET && !discarded)
        data_next[port] = 1;
      key = (port << 16) | int'(tag);

      if (!tag_map.exists(key)) begin
        if (!discarded)
          report($sformatf("port %0d response with unknown tag %h: %h", port, tag, flit));
        return;
      end
      id = tag_map[key];
      if (opcode == OP_GET && !discarded)
        await_data[port] = id;

      // A flit is discarded only at a drop of peer_up, so the response is
      // sent again
      if (discarded) begin
        if (state[id] == CERTAIN && want_response[id] && !response_seen[id])
          resend_ok[id] = 1;
        return;
      end

      // Header contents
      if (flit[7:5] != 0 || flit[79:40] != 0 || flit[255:144] != 0)
        report($sformatf("port %0d response tag %h has bits outside its fields: %h",
                         port, tag, flit));
      fetch_expected = is_atomic(request[id].opcode) && request[id].fetch;
      if (opcode != request[id].opcode || source != request[id].source
          || flit[4] != fetch_expected)
        report($sformatf("port %0d response tag %h: opcode %0d source %h fetch %0d, expected %0d %h %0d",
                         port, tag, opcode, source, flit[4], request[id].opcode,
                         request[id].source, fetch_expected));
      if (!want_response[id]) begin
        report($sformatf("port %0d response for tag %h, which wants none", port, tag));
        return;
      end
      if (response_seen[id] && !transit_lost[id]) begin
        report($sformatf("port %0d second response for tag %h", port, tag));
        return;
      end
      if (state[id] == LOST || state[id] == VOID) begin
        report($sformatf("port %0d response for tag %h, lost by a reset or at the link", port, tag));
        return;
      end
      if (state[id] == UNCERTAIN && down_mark[id] >= 0 && down_count > down_mark[id] + 0) begin
        report($sformatf("port %0d response for tag %h after its port reset", port, tag));
        return;
      end

      if (!take_in_order(response_order, stream_key(port, source, bank_of(request[id].address)),
                         id, 0))
        report($sformatf("port %0d response tag %h overtook an older response of its source and bank",
                         port, tag));

      // A fenced request issues after every earlier one of its source
      if (request[id].fence)
        for (int b = 0; b < 4; b++) begin
          key = stream_key(port, source, b);
          if (response_order.exists(key))
            for (int i = 0; i < response_order[key].size(); i++) begin
              other = response_order[key][i];
              if (other < id && state[other] == CERTAIN && !response_seen[other]
                  && !transit_lost[other] && !resend_ok[other])
                report($sformatf("port %0d fenced response tag %h left before tag %h of its source",
                                 port, tag, request[other].tag));
            end
        end

      set_open(id, -is_open(id));
      response_seen[id] = 1;
      response_time[id] = $realtime;
      transit_lost[id]  = 0;
      set_open(id, is_open(id));
      responses[port]++;

      if (is_atomic(request[id].opcode)) begin
        observed_value[id] = flit[143:80];
        if (!chain_member[id] && flit[143:80] !== expected_value[id])
          report($sformatf("port %0d tag %h opcode %0d word %h fetched %h, expected %h", port, tag,
                           opcode, request[id].address[39:3], flit[143:80], expected_value[id]));
      end

      if (state[id] == CERTAIN)
        mark_executed(id);

      if (measure[id]) begin
        latency_samples++;
        if (edge_number - 1 - sent_edge[id] > latency_max)
          latency_max = edge_number - 1 - sent_edge[id];
      end
    endfunction

    // =======================================================================
    // Completion records
    // =======================================================================

    function void on_record(logic [127:0] record);
      int          id;
      int          port;
      logic [15:0] tag;
      bit [36:0]   word;

      records++;
      port = int'(record[5:4]);
      tag  = record[39:24];
      if (record[7] != 0 || record[127:80] != 0)
        report($sformatf("record has bits outside its fields: %h", record));
      if (!tag_map.exists((port << 16) | int'(tag))) begin
        report($sformatf("record with unknown port %0d tag %h: %h", port, tag, record));
        return;
      end
      id = tag_map[(port << 16) | int'(tag)];
      if (record[3:0] != request[id].opcode || record[6] != request[id].fetch
          || record[23:8] != request[id].source || record[79:40] != request[id].address)
        report($sformatf("record %h does not match its request %h", record, header(id)));
      if (!want_record[id]) begin
        report($sformatf("record for port %0d tag %h, which wants none", port, tag));
        return;
      end
      if (record_seen[id]) begin
        report($sformatf("second record for port %0d tag %h", port, tag));
        return;
      end
      if (state[id] == LOST || state[id] == VOID) begin
        report($sformatf("record for port %0d tag %h, lost by a reset or at the link", port, tag));
        return;
      end

      if (is_atomic(request[id].opcode)
          && !take_in_order(record_order, stream_key(port, request[id].source,
                            bank_of(request[id].address)), id, 1))
        report($sformatf("record port %0d tag %h overtook an older atomic of its source and bank",
                         port, tag));

      // A put completes when host memory accepts its write
      if (request[id].opcode == OP_PUT && state[id] == CERTAIN)
        for (int e = effect_first[id]; e < effect_first[id] + effect_count[id]; e++) begin
          word = effect_word[e];
          if (word_kind[word] == PRIVATE && word_certain(word)
              && !host_at_least(word, effect_index[e]))
            report($sformatf("record of put port %0d tag %h before host memory took word %h",
                             port, tag, word));
        end

      set_open(id, -is_open(id));
      record_seen[id] = 1;
      record_time[id] = $realtime;
      set_open(id, is_open(id));
      if (state[id] == CERTAIN)
        mark_executed(id);
    endfunction

    // =======================================================================
    // Host memory
    // =======================================================================

    function void on_host_read(logic [33:0] address, logic [63:0] be);
      bit [34:0] block;
      block = {address, be[63:32] != 0};
      if (!known_block(block))
        report($sformatf("host read of block %h, which no request addressed", {block, 5'd0}));
    endfunction

    function void on_host_write(logic [33:0] address, logic [63:0] be, logic [255:0] half);
      bit [34:0] block;
      bit [36:0] word;
      bit        found;
      int        id;
      bit        upper;

      upper = be[63:32] != 0;
      block = {address, upper};
      if (!known_block(block)) begin
        report($sformatf("host write of block %h, which no request addressed", {block, 5'd0}));
        return;
      end
      for (int i = 0; i < 4; i++) begin
        if (be[32*upper + 8*i +: 8] == 0)
          continue;
        word = {block, i[1:0]};
        host_value[word] = half[64*i +: 64];
        if (word_kind[word] != PRIVATE)
          continue;
        found = 0;
        for (int j = host_index[word]; j < history[word].size(); j++)
          if (history[word][j] == host_value[word]) begin
            host_index[word] = j;
            found = 1;
            break;
          end
        if (!found)
          report($sformatf("host memory word %h got %h, not a later value of the word",
                           {word, 3'd0}, host_value[word]));
      end

      // A fenced put lands after the lines its port dirtied
      if (watch_block.exists(block)) begin
        id = watch_block[block];
        watch_block.delete(block);
        fence_checks++;
        for (int n = 0; n < need_word[id].size(); n++) begin
          word = need_word[id][n];
          if (word_kind[word] == PRIVATE && word_certain(word)
              && !host_at_least(word, need_index[id][n]))
            report($sformatf("fenced put port %0d tag %h reached host memory before word %h",
                             request[id].port, request[id].tag, {word, 3'd0}));
        end
      end
    endfunction

    // =======================================================================
    // Final checks
    // =======================================================================

    function void check_requests();
      int shown;
      shown = 0;
      for (int id = 0; id < request.size(); id++) begin
        if (state[id] != CERTAIN)
          continue;
        if (want_response[id] && !response_seen[id] && !transit_lost[id] && shown < 8) begin
          report($sformatf("no response for port %0d tag %h opcode %0d", request[id].port,
                           request[id].tag, request[id].opcode));
          shown++;
        end
        if (want_record[id] && !record_seen[id] && shown < 8) begin
          report($sformatf("no record for port %0d tag %h opcode %0d", request[id].port,
                           request[id].tag, request[id].opcode));
          shown++;
        end
      end
    endfunction

    // Fenced puts that never reached host memory
    function void check_watches();
      foreach (watch_block[block])
        if (state[watch_block[block]] == CERTAIN)
          report($sformatf("fenced put port %0d tag %h never reached host memory",
                           request[watch_block[block]].port, request[watch_block[block]].tag));
    endfunction

    // Final contents after every port flushed
    function void check_memory();
      int shown;
      shown = 0;
      foreach (history[word]) begin
        word_checks++;
        if (word_kind[word] == PRIVATE) begin
          if (word_certain(word)) begin
            if (host_value[word] !== current(word) && shown < 8) begin
              report($sformatf("host memory word %h is %h after the flush, expected %h",
                               {word, 3'd0}, host_value[word], current(word)));
              shown++;
            end
          end else if (!host_at_least(word, uncertain_from[word] > 0 ? uncertain_from[word] - 1 : 0)
                       && shown < 8) begin
            report($sformatf("host memory word %h is %h after the flush, not a value it can hold",
                             {word, 3'd0}, host_value[word]));
            shown++;
          end
        end else if (!chain_broken[word]) begin
          if (host_value[word] !== history[word][0])
            report($sformatf("shared word %h is %h after the flush, expected %h", {word, 3'd0},
                             host_value[word], history[word][0]));
          if (word_kind[word] == CHAIN)
            check_chain(word);
        end
      end
    endfunction

    // Fetched values of a shared word form one serial order
    function void check_chain(bit [36:0] word);
      int          count;
      bit          used [int];
      int          place [int];
      logic [63:0] value;
      int          step;
      bit          found;
      int          id;
      int          other;

      count = chain_ops[word].size();
      for (int k = 0; k < count; k++) begin
        id = chain_ops[word][k];
        if (!chain_member[id] || !response_seen[id] || transit_lost[id] || state[id] != CERTAIN)
          return;
      end
      chain_checks++;
      value = chain_base[word];
      for (step = 0; step < count; step++) begin
        found = 0;
        for (int k = 0; k < count; k++) begin
          id = chain_ops[word][k];
          if (!used.exists(k) && observed_value[id] == value) begin
            used[k]   = 1;
            place[id] = step;
            value     = atomic_result(request[id].opcode, value, request[id].operand,
                                      request[id].compare);
            found     = 1;
            break;
          end
        end
        if (!found) begin
          report($sformatf("shared word %h: fetched values form no serial order (stuck at %h after %0d of %0d)",
                           {word, 3'd0}, value, step, count));
          return;
        end
      end
      for (int k = 0; k < count; k++)
        for (int m = 0; m < count; m++) begin
          id    = chain_ops[word][k];
          other = chain_ops[word][m];
          if (id < other && request[id].port == request[other].port
              && request[id].source == request[other].source && place[id] > place[other])
            report($sformatf("shared word %h: tags %h and %h of one source ran out of order",
                             {word, 3'd0}, request[id].tag, request[other].tag));
        end
    endfunction

  endclass

endpackage
