// ---------------------------------------------------------------------------
// rma_bank.sv : cache bank with read-modify-write pipeline
// ---------------------------------------------------------------------------

module rma_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk_core,
  input  logic         scan_en,
  input  logic         rst_n,

  // Request from the crossbar
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_port,
  input  logic [255:0] req_header,
  input  logic [255:0] req_data,

  // Response to the crossbar
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_port,
  output logic [2:0]   rsp_kind,
  output logic [6:0]   rsp_entry,
  output logic [15:0]  rsp_tag,
  output logic [127:0] rsp_data,

  // Host memory requests
  output logic         host_valid,
  input  logic         host_ready,
  output logic         host_write,
  output logic [39:5]  host_addr,
  output logic [31:0]  host_be,
  output logic [255:0] host_data,
  input  logic         host_write_done,
  input  logic         host_read_valid,
  output logic         host_read_ready,
  input  logic [255:0] host_read_data,

  // Completion records
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data
);

  import rma_pkg::*;

  // -------------------------------------------------------------------------
  // Types and sizes
  // -------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 2;

  // Tag way: valid, dirty mask by port, tag, spare bit
  localparam int WAY_VALID     = 31;
  localparam int WAY_DIRTY_LSB = 27;
  localparam int WAY_TAG_LSB   = 1;

  typedef enum logic [3:0] {
    S_CLEAR,
    S_IDLE,
    S_DRAIN,
    S_TAG,
    S_CHECK,
    S_WB_READ,
    S_WB_LOAD,
    S_WB_SEND,
    S_POST,
    S_HOST,
    S_READ_WAIT,
    S_WRITE_WAIT,
    S_FINISH
  } state_t;

  typedef enum logic [1:0] {
    K_MISS,
    K_PUT,
    K_GET,
    K_FLUSH
  } slow_kind_t;

  function automatic logic way_valid(input logic [63:0] row, input logic way);
    return row[{way, 5'(WAY_VALID)}];
  endfunction

  function automatic logic [3:0] way_dirty(input logic [63:0] row, input logic way);
    return row[{way, 5'(WAY_DIRTY_LSB)} +: 4];
  endfunction

  function automatic logic [25:0] way_tag(input logic [63:0] row, input logic way);
    return row[{way, 5'(WAY_TAG_LSB)} +: 26];
  endfunction

  // -------------------------------------------------------------------------
  // Declarations
  // -------------------------------------------------------------------------

  // Input queue
  logic [1:0]   queue_count;
  logic         incoming_put;
  logic         incoming_line;
  logic         bank_empty;
  logic         accept;
  logic         retire;
  logic         finish_retire;
  logic         line_busy;

  // Queue read ports
  logic [6:0]   issue_set;
  logic         issue_half;
  logic [3:0]   issue_opcode;
  logic         issue_completion;
  logic [39:3]  head_address;
  logic [3:0]   head_opcode;
  logic [1:0]   head_port;
  logic         head_completion;
  logic [3:0]   main_opcode;
  logic         main_fetch;
  logic         main_completion;
  logic [1:0]   main_port;
  logic [6:0]   main_entry;
  logic [15:0]  main_source;
  logic [15:0]  main_tag;
  logic [39:0]  main_address;
  logic [63:0]  main_operand;
  logic [63:0]  main_compare;

  // Issue
  logic         have_unissued;
  logic         issue_request;
  logic         data_hold;
  logic         tag_hold;
  logic         record_hold;
  logic         issue_fire;

  // Stage T: tag compare
  logic         t_valid;
  logic [6:0]   t_set;
  logic [25:0]  t_tag;
  logic         t_half;
  logic         t_word;
  logic [1:0]   t_port;
  logic         t_completion;
  logic         t_atomic;
  logic         t_put;
  logic         t_get;
  logic         t_flush;
  logic         t_other;
  logic         tag_forward;
  logic [63:0]  tag_row;
  logic [1:0]   sram_hit;
  logic [1:0]   register_hit;
  logic [1:0]   way_hit;
  logic         hit;
  logic         hit_way;
  logic [7:0]   t_row;
  logic [3:0]   t_dirty;
  logic         d_writes_half;
  logic         from_result;
  logic         from_register;
  logic         need_read;
  logic         conflict;
  logic         result_room;
  logic         t_pass;
  logic         t_slow;
  logic         squash;
  logic         mark_dirty;

  // Stage D
  logic         d_valid;
  logic         d_write;
  logic         d_half;
  logic         d_word;
  logic         d_from_sram;
  logic [7:0]   d_select;
  logic [7:0]   d_row;
  logic [63:0]  old_word;

  // Data write registers
  logic [255:0]     line;
  logic [1:0]       wr_pending;
  logic [1:0]       wr_live;
  logic [1:0][7:0]  wr_row;

  // Tag write register
  logic         pipeline_load;
  logic         check_load;
  logic         post_load;
  logic         fill_load;
  logic         sram_load;
  logic         tag_load;
  logic         t_unread;
  logic         t_forward;
  logic [63:0]  tw_data;
  logic [6:0]   tw_set;
  logic         tw_pending;
  logic         set_clk;

  // Tag SRAM port
  logic         tag_enable;
  logic         tag_write;
  logic [6:0]   tag_address;
  logic [63:0]  tag_read_data;

  // Replacement
  logic         lru_read;
  logic         lru_bit;

  // Slow path
  state_t       state;
  state_t       state_next;
  slow_kind_t   s_kind;
  slow_kind_t   s_kind_next;
  logic [6:0]   s_set;
  logic [6:0]   s_set_next;
  logic         s_way;
  logic         s_way_next;
  logic         s_hit;
  logic         s_hit_next;
  logic [1:0]   s_wb_mask;
  logic [1:0]   s_wb_mask_next;
  logic [1:0]   s_clear_mask;
  logic [1:0]   s_clear_mask_next;
  logic [1:0]   check_hit;
  logic [1:0]   check_mask;
  logic [3:0]   check_dirty;
  logic         check_victim;
  logic         host_load;
  logic         host_line_request;
  logic         read_take;
  logic         record_room;
  logic         writes_done;
  logic [5:0]   write_count;
  logic         host_clk;
  logic         be_clk;
  logic         write_n;
  logic [39:7]  address_n;
  logic [31:0]  be_n;

  // Results
  logic         push_valid;
  logic [2:0]   push_kind;
  logic         push_record;
  logic         out_full;
  logic         spare_full;
  logic         record_busy;
  logic         get_sent;
  logic         pop;

  // -------------------------------------------------------------------------
  // Input queue
  // -------------------------------------------------------------------------

  // The write registers take a put's data on acceptance, so a put waits
  // until the bank is empty. Nothing is taken while a put or get is in the
  // bank: the registers hold its line until it has left.
  assign incoming_put  = req_header[HDR_OPCODE_LSB +: 4] == OP_PUT;
  assign incoming_line = incoming_put || req_header[HDR_OPCODE_LSB +: 4] == OP_GET;
  assign bank_empty    = queue_count == '0 && !d_valid;
  assign req_ready     = state == S_IDLE && !line_busy && queue_count != 2'(QUEUE_DEPTH)
                         && (bank_empty || !(req_valid && incoming_put));
  assign accept        = req_valid && req_ready;

  assign finish_retire = state == S_FINISH && s_kind != K_MISS;
  assign retire        = t_pass || finish_retire;

  rma_bank_queue #(
    .BANK (BANK)
  ) u_queue (
    .clk_core         (clk_core),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .accept           (accept),
    .req_port         (req_port),
    .req_header       (req_header),
    .retire           (retire),
    .finish_retire    (finish_retire),
    .count            (queue_count),
    .t_valid          (t_valid),
    .have_unissued    (have_unissued),
    .issue_set        (issue_set),
    .issue_half       (issue_half),
    .issue_opcode     (issue_opcode),
    .issue_completion (issue_completion),
    .head_address     (head_address),
    .head_opcode      (head_opcode),
    .head_port        (head_port),
    .head_completion  (head_completion),
    .main_opcode      (main_opcode),
    .main_fetch       (main_fetch),
    .main_completion  (main_completion),
    .main_port        (main_port),
    .main_entry       (main_entry),
    .main_source      (main_source),
    .main_tag         (main_tag),
    .main_address     (main_address),
    .main_operand     (main_operand),
    .main_compare     (main_compare)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_busy <= 1'b0;
    end else if (accept && incoming_line) begin
      line_busy <= 1'b1;
    end else if ((finish_retire && s_kind == K_PUT) || get_sent) begin
      line_busy <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  // The entry in stage T is always the head, so the next to issue follows
  // it. A request at the input issues as it is taken when nothing older
  // waits; otherwise it waits in the queue.
  assign issue_request = have_unissued || accept;

  // The result in stage D is written to its SRAM in the cycle that this
  // request would read it. Another set of that half waits one cycle. The
  // other way of the same set is caught in stage T and replayed.
  assign data_hold = is_atomic(issue_opcode) && d_valid && d_write && d_half == issue_half
                     && d_row[7:1] != issue_set;

  // A pending tag write takes the tag SRAM. A request of the same set reads
  // the tag write register instead, unless stage T may still load another set.
  assign tag_hold = tw_pending
                    && !(issue_set == tw_set && (!t_valid || !t_atomic || t_set == issue_set));

  // Records leave one at a time, so a request that writes one waits until
  // no other is on its way
  assign record_hold = issue_completion
                       && (record_busy || (t_valid && t_completion) || (d_valid && main_completion));

  assign issue_fire = state == S_IDLE && issue_request && !data_hold && !tag_hold && !record_hold;

  // -------------------------------------------------------------------------
  // Stage T: tag compare and hit check
  // -------------------------------------------------------------------------

  assign t_set        = head_address[13:7];
  assign t_tag        = head_address[39:14];
  assign t_half       = head_address[4];
  assign t_word       = head_address[3];
  assign t_port       = head_port;
  assign t_completion = head_completion;
  assign t_atomic     = is_atomic(head_opcode);
  assign t_put        = head_opcode == OP_PUT;
  assign t_get        = head_opcode == OP_GET;
  assign t_flush      = head_opcode == OP_FLUSH;
  assign t_other      = !(t_atomic || t_put || t_get || t_flush);

  // The tag write register always holds the newest copy of its row. Where
  // the SRAM was read, only the dirty bits can be newer in the register, as
  // hits ahead may not have written their marks yet. A request that issued
  // past a tag write compares with the register instead, so the SRAM's
  // data passes no multiplexer before its compare. On the slow path the row
  // is read again from the SRAM and checked here too.
  assign tag_forward = state == S_IDLE && t_forward;
  always_comb begin
    tag_row = t_unread ? tw_data : tag_read_data;
    for (int way = 0; way < 2; way++) begin
      if (tag_forward) begin
        tag_row[32 * way + WAY_DIRTY_LSB +: 4] = tw_data[32 * way + WAY_DIRTY_LSB +: 4];
      end
      sram_hit[way]     = way_valid(tag_read_data, 1'(way)) && way_tag(tag_read_data, 1'(way)) == t_tag;
      register_hit[way] = way_valid(tw_data, 1'(way)) && way_tag(tw_data, 1'(way)) == t_tag;
    end
  end

  assign way_hit = t_unread ? register_hit : sram_hit;

  assign hit     = |way_hit;
  assign hit_way = way_hit[1];
  assign t_row   = {t_set, hit_way};
  assign t_dirty = way_dirty(tag_row, hit_way);

  // Source of the half in stage D: the write register, which then holds
  // either the result of the request ahead or an older write, or the SRAM.
  // A read that meets a pending write of the same SRAM is replayed.
  assign d_writes_half = d_valid && d_write && d_half == t_half;
  assign from_result   = d_writes_half && d_row == t_row;
  assign from_register = !d_writes_half && wr_live[t_half] && wr_row[t_half] == t_row;
  assign need_read     = !(from_result || from_register);
  assign conflict      = need_read && wr_pending[t_half];

  // The result register and its spare take this result at the end of the
  // next cycle, after the one in stage D, even if nothing leaves meanwhile
  assign pop         = rsp_valid && rsp_ready;
  assign result_room = 2'(out_full) + 2'(spare_full) + 2'(d_valid) <= 2'd1 + 2'(pop);

  // Outcome: a hit that finds no room or meets a write is replayed
  assign t_pass = t_valid && ((t_atomic && hit && !conflict) || t_other) && result_room;
  assign t_slow = t_valid && !t_other && !(t_atomic && hit);
  assign squash = t_valid && !t_pass;

  // First write of the line by this port
  assign mark_dirty = t_pass && t_atomic && !t_dirty[t_port];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      t_valid <= issue_fire && !squash;
      d_valid <= t_pass;
    end
  end

  // The set compare for stage T is made at issue, against the set that the
  // tag write register will hold
  always_ff @(posedge clk_core) begin
    t_forward   <= issue_set == (pipeline_load ? t_set : tw_set);
    t_unread    <= tw_pending;
    d_write     <= t_atomic;
    d_half      <= t_half;
    d_word      <= t_word;
    d_row       <= t_row;
    d_from_sram <= need_read;
    for (int index = 0; index < 4; index++) begin
      d_select[index]     <= need_read && {t_half, t_word} == 2'(index);
      d_select[4 + index] <= !need_read && {t_half, t_word} == 2'(index);
    end
  end

  // The LRU bit is written from stage D: only the slow path reads it, and
  // never earlier than two cycles after the last hit. It is read into a
  // flop while the tag row is read, a cycle before the check.
  rma_bank_lru u_lru (
    .clk_core   (clk_core),
    .scan_en    (scan_en),
    .update     (d_valid && d_write),
    .update_set (d_row[7:1]),
    .update_way (!d_row[0]),
    .read_set   (s_set),
    .read_way   (lru_read)
  );

  // -------------------------------------------------------------------------
  // Stage D: data, ALU and write registers
  // -------------------------------------------------------------------------

  assign read_take         = state == S_READ_WAIT && host_read_valid && host_read_ready;
  assign host_line_request = state == S_POST && s_kind != K_FLUSH
                             && !(s_kind == K_PUT && s_clear_mask != '0);

  rma_bank_data u_data (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .t_read         ({t_valid && t_atomic && t_half, t_valid && t_atomic && !t_half}),
    .t_row          (t_row),
    .d_write        (d_valid && d_write),
    .d_half         (d_half),
    .d_word         (d_word),
    .d_from_sram    (d_from_sram),
    .d_select       (d_select),
    .d_row          (d_row),
    .opcode         (main_opcode),
    .operand        (main_operand),
    .compare        (main_compare),
    .old_word       (old_word),
    .line_read      (state == S_WB_READ),
    .line_row       ({s_set, s_way}),
    .load_sram      (state == S_WB_LOAD),
    .keep_put       (s_kind == K_PUT),
    .put_enable     (host_be),
    .load_host      (read_take),
    .load_fill      (read_take && s_kind == K_MISS),
    .load_put       (accept && incoming_put),
    .load_zero      (host_line_request && s_kind != K_PUT),
    .put_data       (req_data),
    .host_read_data (host_read_data),
    .line           (line),
    .wr_pending     (wr_pending),
    .wr_live        (wr_live),
    .wr_row         (wr_row)
  );

  // -------------------------------------------------------------------------
  // Tag write register
  // -------------------------------------------------------------------------

  // Every atomic in stage T loads the row it saw, so the register stays the
  // newest copy of its set. The enable is early; only the dirty bit that a
  // hit sets waits for the hit check.
  assign pipeline_load = t_valid && t_atomic;
  assign check_load    = state == S_CHECK;
  assign post_load     = state == S_POST
                         && (((s_kind == K_PUT || s_kind == K_GET) && s_hit) || s_kind == K_FLUSH);
  assign fill_load     = read_take && s_kind == K_MISS;

  // Tag bits are loaded from the SRAM, which holds their newest value, or
  // by a fill; a request that issued past a tag write is of the register's
  // own set. Valid and dirty bits follow stage T's row, with a hit's mark.
  // On the slow path a put or get that hits clears valid, and a flush
  // clears the dirty masks.
  assign sram_load = pipeline_load || check_load;
  assign tag_load  = (pipeline_load && !t_unread) || check_load;

  for (genvar way = 0; way < 2; way++) begin : g_tag_way
    logic                     tag_clk;
    logic                     state_clk;
    logic                     fill;
    logic                     invalidate;
    logic                     clean;
    logic [3:0]               mark;
    logic [WAY_DIRTY_LSB-1:0] tag_bits;
    logic                     valid;
    logic [3:0]               dirty;

    assign fill       = fill_load && s_way == 1'(way);
    assign invalidate = post_load && (s_kind == K_PUT || s_kind == K_GET) && s_way == 1'(way);
    assign clean      = post_load && s_kind == K_FLUSH && s_clear_mask[way];
    assign mark       = {4{rst_n && mark_dirty && hit_way == 1'(way)}} & (4'b0001 << t_port);

    rma_clock_gate u_tag_gate (
      .clk         (clk_core),
      .enable      (!rst_n || tag_load || fill),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    rma_clock_gate u_state_gate (
      .clk         (clk_core),
      .enable      (!rst_n || sram_load || post_load || fill),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    // With no select a bit loads zero, on reset
    always_ff @(posedge tag_clk) begin
      tag_bits <= ({WAY_DIRTY_LSB{rst_n && tag_load}} & tag_read_data[32 * way +: WAY_DIRTY_LSB])
                | ({WAY_DIRTY_LSB{rst_n && fill}} & {t_tag, 1'b0});
    end

    always_ff @(posedge state_clk) begin
      valid <= (rst_n && sram_load && tag_row[32 * way + WAY_VALID])
               || (rst_n && post_load && !invalidate && valid)
               || (rst_n && fill);
      dirty <= ({4{rst_n && sram_load}} & tag_row[32 * way + WAY_DIRTY_LSB +: 4])
               | ({4{rst_n && post_load && !clean}} & dirty)
               | mark;
    end

    assign tw_data[32 * way +: 32] = {valid, dirty, tag_bits};
  end

  rma_clock_gate u_set_gate (
    .clk         (clk_core),
    .enable      (!rst_n || sram_load),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    tw_set <= rst_n ? (check_load ? s_set : t_set) : '0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tw_pending <= 1'b0;
    end else begin
      tw_pending <= mark_dirty || post_load || fill_load;
    end
  end

  // -------------------------------------------------------------------------
  // Tag SRAM
  // -------------------------------------------------------------------------

  // Clear (the register is zero after reset), pending write, slow path
  // read, issue read
  always_comb begin
    tag_enable = 1'b0;
    tag_write  = 1'b0;
    if (state == S_CLEAR) begin
      tag_enable = 1'b1;
      tag_write  = 1'b1;
    end else if (tw_pending) begin
      tag_enable = 1'b1;
      tag_write  = 1'b1;
    end else if (state == S_TAG) begin
      tag_enable = 1'b1;
    end else if (state == S_IDLE) begin
      tag_enable = issue_request;
    end
    if (state == S_CLEAR) begin
      tag_address = s_set;
    end else if (tw_pending) begin
      tag_address = tw_set;
    end else if (state == S_TAG) begin
      tag_address = s_set;
    end else begin
      tag_address = issue_set;
    end
  end

  rma_sram_tag u_tag (
    .clk        (clk_core),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tw_data),
    .read_data  (tag_read_data)
  );

  // -------------------------------------------------------------------------
  // Slow path: miss fill, put and get, flush walk, tag clear
  // -------------------------------------------------------------------------

  // Tag row of the head request's set, read again once the pipeline is empty
  assign check_hit = way_hit;

  always_comb begin
    if (!way_valid(tag_read_data, 1'b0)) begin
      check_victim = 1'b0;
    end else if (!way_valid(tag_read_data, 1'b1)) begin
      check_victim = 1'b1;
    end else begin
      check_victim = lru_bit;
    end
  end

  always_comb begin
    check_mask  = '0;
    check_dirty = '0;
    case (s_kind)
      K_MISS: begin
        for (int way = 0; way < 2; way++) begin
          check_mask[way] = check_victim == 1'(way)
                            && way_valid(tag_read_data, 1'(way))
                            && way_dirty(tag_read_data, 1'(way)) != '0;
        end
      end
      K_PUT,
      K_GET: begin
        for (int way = 0; way < 2; way++) begin
          check_mask[way] = check_hit[way] && way_dirty(tag_read_data, 1'(way)) != '0;
        end
      end
      default: begin
        for (int way = 0; way < 2; way++) begin
          check_dirty     = way_dirty(tag_read_data, 1'(way));
          check_mask[way] = way_valid(tag_read_data, 1'(way)) && check_dirty[t_port];
        end
      end
    endcase
  end

  // A put or flush ends once host memory has taken all writes of the bank
  assign record_room = !head_completion || !record_busy;
  assign writes_done = write_count == '0 && !spare_full && record_room;

  always_comb begin
    state_next        = state;
    s_kind_next       = s_kind;
    s_set_next        = s_set;
    s_way_next        = s_way;
    s_hit_next        = s_hit;
    s_wb_mask_next    = s_wb_mask;
    s_clear_mask_next = s_clear_mask;
    case (state)
      S_CLEAR: begin
        s_set_next = s_set + 7'd1;
        if (s_set == 7'd127) begin
          state_next = S_IDLE;
        end
      end

      // Set and kind follow stage T until it leaves for the slow path, so
      // that the late hit check drives the state alone
      S_IDLE: begin
        if (t_valid) begin
          s_set_next = t_set;
          if (t_put) begin
            s_kind_next = K_PUT;
          end else if (t_get) begin
            s_kind_next = K_GET;
          end else if (t_flush) begin
            s_kind_next = K_FLUSH;
          end else begin
            s_kind_next = K_MISS;
          end
        end
        if (t_slow) begin
          state_next = S_DRAIN;
        end
      end

      S_DRAIN: begin
        if (s_kind == K_FLUSH) begin
          s_set_next = 7'd0;
        end
        if (!d_valid && wr_pending == '0 && !tw_pending) begin
          state_next = S_TAG;
        end
      end

      S_TAG: begin
        if (!tw_pending) begin
          state_next = S_CHECK;
        end
      end

      S_CHECK: begin
        s_hit_next        = check_hit != '0;
        s_wb_mask_next    = check_mask;
        s_clear_mask_next = check_mask;
        if (s_kind == K_MISS) begin
          s_way_next = check_victim;
        end else if (s_kind == K_FLUSH) begin
          s_way_next = !check_mask[0];
        end else begin
          s_way_next = check_hit[1];
        end
        if (s_kind == K_MISS && check_hit != '0) begin
          state_next = S_FINISH;
        end else if (check_mask != '0) begin
          state_next = S_WB_READ;
        end else if (s_kind != K_FLUSH) begin
          state_next = S_POST;
        end else if (s_set == 7'd127) begin
          state_next = S_WRITE_WAIT;
        end else begin
          s_set_next = s_set + 7'd1;
          state_next = S_TAG;
        end
      end

      S_WB_READ: begin
        state_next = S_WB_LOAD;
      end

      S_WB_LOAD: begin
        state_next = S_WB_SEND;
      end

      S_WB_SEND: begin
        if (host_ready) begin
          s_wb_mask_next = s_wb_mask & ~(s_way ? 2'b10 : 2'b01);
          if (s_wb_mask[!s_way]) begin
            s_way_next = !s_way;
            state_next = S_WB_READ;
          end else begin
            state_next = S_POST;
          end
        end
      end

      // A put whose line was written back has gone out with it
      S_POST: begin
        if (host_line_request) begin
          state_next = S_HOST;
        end else if (s_kind != K_FLUSH) begin
          state_next = S_WRITE_WAIT;
        end else if (s_set == 7'd127) begin
          state_next = S_WRITE_WAIT;
        end else begin
          s_set_next = s_set + 7'd1;
          state_next = S_TAG;
        end
      end

      S_HOST: begin
        if (host_ready) begin
          state_next = (s_kind == K_PUT) ? S_WRITE_WAIT : S_READ_WAIT;
        end
      end

      S_READ_WAIT: begin
        if (read_take) begin
          state_next = S_FINISH;
        end
      end

      S_WRITE_WAIT: begin
        if (writes_done) begin
          state_next = S_FINISH;
        end
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= S_CLEAR;
      s_set <= '0;
    end else begin
      state <= state_next;
      s_set <= s_set_next;
    end
  end

  always_ff @(posedge clk_core) begin
    lru_bit      <= lru_read;
    s_kind       <= s_kind_next;
    s_way        <= s_way_next;
    s_hit        <= s_hit_next;
    s_wb_mask    <= s_wb_mask_next;
    s_clear_mask <= s_clear_mask_next;
  end

  // Writes handed to the host port and not yet accepted by host memory
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 6'(host_valid && host_ready && host_write) - 6'(host_write_done);
    end
  end

  // -------------------------------------------------------------------------
  // Host requests
  // -------------------------------------------------------------------------

  // The write registers hold the line: the write-back read, the put's data,
  // or zero for a read. A get takes its data only with room for its result
  // and record.
  assign host_load = state == S_WB_LOAD || host_line_request;
  assign host_data = line;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      host_valid      <= 1'b0;
      host_read_ready <= 1'b0;
    end else begin
      if (host_load) begin
        host_valid <= 1'b1;
      end else if (host_ready) begin
        host_valid <= 1'b0;
      end
      host_read_ready <= state == S_READ_WAIT && !read_take
                         && (s_kind == K_MISS || (!out_full && !spare_full && record_room));
    end
  end

  rma_clock_gate u_host_gate (
    .clk         (clk_core),
    .enable      (host_load),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  // Request registers hold the complement: the kit's flops have an inverted
  // output only, so the value leaves them with no inverter. The set on the
  // slow path is the head request's, or the flush walk's.
  always_ff @(posedge host_clk) begin
    address_n[13:7] <= ~s_set;
    if (state == S_WB_LOAD) begin
      write_n          <= 1'b0;
      address_n[39:14] <= ~way_tag(tw_data, s_way);
    end else begin
      write_n          <= s_kind != K_PUT;
      address_n[39:14] <= ~t_tag;
    end
  end

  assign host_write = !write_n;
  assign host_addr  = {~address_n, BANK};

  // Byte enables hold a put's from its acceptance to its end, and all ones
  // otherwise. Only the put's own requests go out meanwhile, and a put that
  // is written back with its line sets all ones for that write.
  rma_clock_gate u_be_gate (
    .clk         (clk_core),
    .enable      (!rst_n || (accept && incoming_put) || state == S_WB_LOAD || (finish_retire && s_kind == K_PUT)),
    .test_enable (scan_en),
    .gated_clk   (be_clk)
  );

  always_ff @(posedge be_clk) begin
    be_n <= (rst_n && accept && incoming_put) ? ~req_header[HDR_BYTE_ENABLE_LSB +: 32] : '0;
  end

  assign host_be = ~be_n;

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  // Stage D, or on the slow path the head: a put's or flush's result once
  // its writes are accepted, a get's once its data is in the registers
  always_comb begin
    push_valid  = 1'b0;
    push_kind   = RSP_ACK;
    push_record = main_completion;
    if (d_valid) begin
      push_valid = 1'b1;
      push_kind  = (d_write && main_fetch) ? RSP_FETCH : RSP_ACK;
    end else if (state == S_FINISH && s_kind == K_GET) begin
      push_valid = 1'b1;
      push_kind  = RSP_GET_LOW;
    end else if (state == S_WRITE_WAIT && writes_done) begin
      push_valid = 1'b1;
      if (s_kind == K_FLUSH) begin
        push_kind = RSP_FLUSH_DONE;
      end
    end
  end

  rma_bank_response #(
    .BANK (BANK)
  ) u_response (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .push_valid   (push_valid),
    .push_kind    (push_kind),
    .push_port    (main_port),
    .push_entry   (main_entry),
    .push_tag     (main_tag),
    .push_opcode  (main_opcode),
    .push_value   (old_word),
    .push_record  (push_record),
    .push_fetch   (main_fetch),
    .push_source  (main_source),
    .push_address (main_address),
    .out_full     (out_full),
    .spare_full   (spare_full),
    .record_busy  (record_busy),
    .line         (line),
    .get_sent     (get_sent),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_port     (rsp_port),
    .rsp_kind     (rsp_kind),
    .rsp_entry    (rsp_entry),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data)
  );

endmodule
