// =============================================================================
// control_tb.sv    Unit testbench of APB bridge, registers, job control
// =============================================================================

`timescale 1ps/100fs

module control_tb;

  import rlm_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam int CLK_LOW   = 470;
  localparam int CLK_HIGH  = 471;
  localparam int PCLK_HALF = 2500;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  int   pclk_phase;

  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    pclk       = 1'b0;
    pclk_phase = $urandom_range(0, 2 * PCLK_HALF - 1);
    // A fractional offset keeps pclk edges off clk edges, so stimulus set
    // after a pclk edge never races a clk edge.
    #(pclk_phase + 0.3);
    forever #PCLK_HALF pclk = ~pclk;
  end

  logic rst_n_sync;
  logic presetn_sync;
  logic rst;
  logic prst;

  rlm_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_rst_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  rlm_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_prst_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign rst  = ~rst_n_sync;
  assign prst = ~presetn_sync;

  // ===========================================================================
  // Units under test
  // ===========================================================================

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        rb_req;
  logic        rb_write;
  logic [11:0] rb_addr;
  logic [31:0] rb_wdata;
  logic        rb_done;
  logic [31:0] rb_rdata;
  logic        rb_err;

  logic        cap_push;
  cap_desc_t   cap_push_desc;
  logic        ev_push;
  ev_desc_t    ev_push_desc;
  logic [2:0]  cap_level;
  logic [3:0]  ev_level;
  logic        cap_active;
  logic        ev_active;
  logic [1:0]  snap_valid;
  logic [11:0] noise_log0;
  logic [11:0] noise_log1;
  logic        missed_event;

  logic [9:0]  lnp0;
  logic [9:0]  lnp1;
  logic [1:0]  oos_al;
  logic [1:0]  is_al;
  logic        flag_gran;
  logic [15:0] q_out;
  logic [15:0] q_in;

  logic        ap_req;
  logic        ap_write;
  logic [7:0]  ap_addr;
  logic [31:0] ap_wdata;
  logic [31:0] ap_rdata;
  logic        ap_done;

  logic        cap_valid;
  logic        cap_new;
  cap_desc_t   cap_desc;
  logic        cap_allowed;
  logic        cap_done;
  logic        cap_missed;
  logic [11:0] cap_noise_log;

  logic        res_space;
  logic        ev_start;
  ev_desc_t    ev_desc;
  logic        ev_invalid;
  logic [11:0] ev_noise_log;
  logic        ev_done;

  rlm_apb_bridge u_apb (
    .pclk        (pclk),
    .prst        (prst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst         (rst),
    .rb_req      (rb_req),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_done     (rb_done),
    .rb_rdata    (rb_rdata),
    .rb_err      (rb_err)
  );

  rlm_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .rb_req        (rb_req),
    .rb_write      (rb_write),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_done       (rb_done),
    .rb_rdata      (rb_rdata),
    .rb_err        (rb_err),
    .cap_push      (cap_push),
    .cap_push_desc (cap_push_desc),
    .ev_push       (ev_push),
    .ev_push_desc  (ev_push_desc),
    .cap_level     (cap_level),
    .ev_level      (ev_level),
    .cap_active    (cap_active),
    .ev_active     (ev_active),
    .snap_valid    (snap_valid),
    .noise_log0    (noise_log0),
    .noise_log1    (noise_log1),
    .missed_event  (missed_event),
    .lnp0          (lnp0),
    .lnp1          (lnp1),
    .oos_al        (oos_al),
    .is_al         (is_al),
    .flag_gran     (flag_gran),
    .q_out         (q_out),
    .q_in          (q_in),
    .ap_req        (ap_req),
    .ap_write      (ap_write),
    .ap_addr       (ap_addr),
    .ap_wdata      (ap_wdata),
    .ap_rdata      (ap_rdata),
    .ap_done       (ap_done)
  );

  rlm_job_ctrl u_jobs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .cap_push      (cap_push),
    .cap_push_desc (cap_push_desc),
    .ev_push       (ev_push),
    .ev_push_desc  (ev_push_desc),
    .cap_level     (cap_level),
    .ev_level      (ev_level),
    .cap_valid     (cap_valid),
    .cap_new       (cap_new),
    .cap_desc      (cap_desc),
    .cap_allowed   (cap_allowed),
    .cap_done      (cap_done),
    .cap_missed    (cap_missed),
    .cap_noise_log (cap_noise_log),
    .cap_active    (cap_active),
    .res_space     (res_space),
    .ev_start      (ev_start),
    .ev_desc       (ev_desc),
    .ev_invalid    (ev_invalid),
    .ev_active     (ev_active),
    .ev_noise_log  (ev_noise_log),
    .ev_done       (ev_done),
    .snap_valid    (snap_valid),
    .noise_log0    (noise_log0),
    .noise_log1    (noise_log1),
    .missed_event  (missed_event)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  int errors;
  int checks;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // ===========================================================================
  // Table stand-in: one access per request, optional engine stall
  // ===========================================================================

  // Like the SRAM, the stand-in writes in any cycle with a request, reset or
  // not, so a request that reaches it during a reset is seen as an effect.
  logic [31:0] table_mem [256];
  logic        table_stall;
  logic        table_random_stall;

  always @(posedge clk) begin
    automatic bit take = ap_req && !ap_done && !table_stall &&
                         !(table_random_stall && ($urandom_range(0, 2) == 0));
    if (take) begin
      ap_rdata <= table_mem[ap_addr];
      if (ap_write)
        table_mem[ap_addr] <= ap_wdata;
    end
    ap_done <= take && !rst;
  end

  // ===========================================================================
  // Estimator stand-in: ends the head capture at an occasion
  // ===========================================================================

  // occasion_mode 0: on request only; 1: random occasions while a head exists
  int   occasion_mode;
  int   occasion_rate;
  bit   occasion_request;
  int   capture_length;
  int   est_count;
  logic est_writing;
  logic cap_seen_head;

  always @(posedge clk) begin
    if (rst) begin
      cap_done      <= 1'b0;
      cap_missed    <= 1'b0;
      cap_noise_log <= '0;
      est_writing   <= 1'b0;
      est_count     <= 0;
      cap_seen_head <= 1'b0;
    end else begin
      cap_done <= 1'b0;
      if (cap_new)
        cap_seen_head <= 1'b1;
      if (est_writing) begin
        if (est_count == 0) begin
          est_writing   <= 1'b0;
          cap_done      <= 1'b1;
          cap_missed    <= 1'b0;
          cap_noise_log <= 12'($urandom);
          cap_seen_head <= 1'b0;
        end else begin
          est_count <= est_count - 1;
        end
      end else if (cap_valid && cap_seen_head && !cap_new && !cap_done &&
                   (occasion_request || (occasion_mode == 1 && $urandom_range(0, occasion_rate) == 0))) begin
        occasion_request = 1'b0;
        if (cap_allowed) begin
          est_writing <= 1'b1;
          est_count   <= capture_length;
        end else begin
          cap_done      <= 1'b1;
          cap_missed    <= 1'b1;
          cap_seen_head <= 1'b0;
        end
      end
    end
  end

  assign cap_active = est_writing;

  // ===========================================================================
  // Candidate engine stand-in
  // ===========================================================================

  int   ev_hold;
  bit   ev_hold_forever;
  int   ev_count_down;
  logic ev_busy;

  always @(posedge clk) begin
    if (rst) begin
      ev_busy <= 1'b0;
      ev_done <= 1'b0;
    end else begin
      ev_done <= 1'b0;
      if (ev_start) begin
        ev_busy       <= 1'b1;
        ev_count_down <= ev_hold;
      end else if (ev_busy && !ev_hold_forever) begin
        if (ev_count_down == 0) begin
          ev_busy <= 1'b0;
          ev_done <= 1'b1;
        end else begin
          ev_count_down <= ev_count_down - 1;
        end
      end
    end
  end

  // ===========================================================================
  // Job model and scoreboard
  // ===========================================================================

  typedef struct {
    cap_desc_t desc;
    int        evs_before [$];
    bit        ended;
    bit        missed;
  } cap_job_t;

  typedef struct {
    ev_desc_t desc;
    int       depends;
    bit       ended;
  } ev_job_t;

  cap_job_t caps [$];
  ev_job_t  evs [$];
  int       cap_next;
  int       ev_next;
  int       ev_running_id;
  int       missed_seen;
  logic     res_space_d;
  bit       scoreboard_on;
  bit       allowed_before;

  function automatic bit model_allowed(input int id);
    model_allowed = 1'b1;
    foreach (caps[id].evs_before[i])
      if (!evs[caps[id].evs_before[i]].ended)
        model_allowed = 1'b0;
  endfunction

  task automatic model_push_cap(input cap_desc_t desc);
    cap_job_t job;
    job.desc   = desc;
    job.ended  = 1'b0;
    job.missed = 1'b0;
    foreach (evs[i])
      if (evs[i].desc.snapshot == desc.snapshot)
        job.evs_before.push_back(i);
    caps.push_back(job);
  endtask

  task automatic model_push_ev(input ev_desc_t desc);
    ev_job_t job;
    job.desc    = desc;
    job.ended   = 1'b0;
    job.depends = -1;
    foreach (caps[i])
      if (caps[i].desc.snapshot == desc.snapshot)
        job.depends = i;
    evs.push_back(job);
  endtask

  task automatic model_reset();
    caps.delete();
    evs.delete();
    cap_next      = 0;
    ev_next       = 0;
    ev_running_id = -1;
  endtask

  always @(posedge clk) begin
    res_space_d <= res_space;
    if (!rst && scoreboard_on) begin
      if (cap_new) begin
        check(cap_next < caps.size(), "cap_new with no capture pushed");
        if (cap_next < caps.size())
          check(cap_desc == caps[cap_next].desc, $sformatf("capture %0d head descriptor", cap_next));
      end

      // A missed capture was refused at its occasion in the cycle before
      if (cap_done && cap_next < caps.size()) begin
        if (cap_missed)
          check(!allowed_before, $sformatf("capture %0d missed although the model allowed it", cap_next));
        caps[cap_next].ended  = 1'b1;
        caps[cap_next].missed = cap_missed;
        if (cap_missed)
          missed_seen++;
        cap_next++;
      end

      allowed_before = 1'b0;
      if (cap_valid && cap_next < caps.size() && !cap_done) begin
        allowed_before = model_allowed(cap_next);
        check(cap_allowed == allowed_before || est_writing,
              $sformatf("capture %0d cap_allowed=%0b", cap_next, cap_allowed));
      end

      if (ev_done && ev_running_id >= 0) begin
        evs[ev_running_id].ended = 1'b1;
        ev_running_id = -1;
      end

      if (ev_start) begin
        check(ev_next < evs.size(), "ev_start with no evaluation pushed");
        check(ev_running_id < 0, "ev_start while an evaluation runs");
        check(res_space_d === 1'b1, "ev_start without result space");
        if (ev_next < evs.size()) begin
          automatic int dep = evs[ev_next].depends;
          automatic bit want_invalid = (dep < 0) ? 1'b1 : caps[dep].missed;
          check(ev_desc == evs[ev_next].desc, $sformatf("evaluation %0d descriptor", ev_next));
          check(dep < 0 || caps[dep].ended, $sformatf("evaluation %0d started before capture %0d ended", ev_next, dep));
          check(ev_invalid == want_invalid, $sformatf("evaluation %0d invalid=%0b", ev_next, ev_invalid));
          ev_running_id = ev_next;
          ev_next++;
        end
      end
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_STATUS   = 12'h004;
  localparam logic [11:0] A_ERR      = 12'h008;
  localparam logic [11:0] A_MISSED   = 12'h00C;
  localparam logic [11:0] A_NOISE0   = 12'h010;
  localparam logic [11:0] A_NOISE1   = 12'h014;
  localparam logic [11:0] A_LNP      = 12'h018;
  localparam logic [11:0] A_FLAGCFG  = 12'h01C;
  localparam logic [11:0] A_THRESH   = 12'h020;
  localparam logic [11:0] A_CAP0     = 12'h040;
  localparam logic [11:0] A_CAP1     = 12'h044;
  localparam logic [11:0] A_CAP2     = 12'h048;
  localparam logic [11:0] A_CAP_PUSH = 12'h04C;
  localparam logic [11:0] A_EV0      = 12'h060;
  localparam logic [11:0] A_EV1      = 12'h064;
  localparam logic [11:0] A_EV2      = 12'h068;
  localparam logic [11:0] A_EV3      = 12'h06C;
  localparam logic [11:0] A_EV_PUSH  = 12'h070;
  localparam logic [11:0] A_TABLE    = 12'h400;

  localparam int APB_TIMEOUT = 400;

  int apb_transfers;

  // One transfer from the setup phase to the completed access phase. The
  // bus is driven and PREADY is looked at on falling pclk edges, away from
  // the edges that the bridge samples.
  task automatic apb_transfer(
    input  bit          write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output bit          err
  );
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    check(waited < APB_TIMEOUT, $sformatf("APB transfer to 0x%03h never completed", addr));
    check(apb_pslverr !== 1'bx && apb_prdata !== 'x, "APB response unknown");
    rdata = apb_prdata;
    err   = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_transfers++;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit want_err = 1'b0);
    logic [31:0] rdata;
    bit          err;
    apb_transfer(1'b1, addr, data, rdata, err);
    check(err == want_err, $sformatf("write 0x%03h = 0x%08h: PSLVERR %0b, expected %0b", addr, data, err, want_err));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit want_err = 1'b0);
    bit err;
    apb_transfer(1'b0, addr, 32'd0, data, err);
    check(err == want_err, $sformatf("read 0x%03h: PSLVERR %0b, expected %0b", addr, err, want_err));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(addr, data);
    check((data & mask) == (want & mask), $sformatf("read 0x%03h = 0x%08h, expected 0x%08h", addr, data, want));
  endtask

  // Retries until the bridge answers OKAY again after a reset
  task automatic apb_wait_ready();
    logic [31:0] data;
    bit          err;
    int          tries;
    tries = 0;
    do begin
      apb_transfer(1'b0, A_ID, 32'd0, data, err);
      tries++;
    end while (err && tries < 20);
    check(!err && data == 32'h524C_4D02, "bridge did not recover after reset");
  endtask

  // ===========================================================================
  // Descriptor fields as register words
  // ===========================================================================

  function automatic logic [31:0] cap0_word(input cap_desc_t d);
    cap0_word = {3'd0, d.snapshot, 2'd0, d.comb, 4'd0, d.symbol, 5'd0, d.slot, 1'b0, d.carrier};
  endfunction

  function automatic logic [31:0] cap2_word(input cap_desc_t d);
    cap2_word = {9'd0, d.n_rb, 8'd0, d.rb_start};
  endfunction

  function automatic logic [31:0] ev0_word(input ev_desc_t d);
    ev0_word = {1'b0, d.n_rb, 5'd0, d.interleave, 1'b0, d.bundle, d.interleaved, d.nsym, d.snapshot, d.tag};
  endfunction

  function automatic logic [31:0] ev2_word(input ev_desc_t d);
    ev2_word = {16'd0, d.cand[3], d.cand[2], d.cand[1], d.cand[0]};
  endfunction

  function automatic logic [31:0] ev3_word(input ev_desc_t d);
    ev3_word = {3'd0, d.offset[3], 3'd0, d.offset[2], 3'd0, d.offset[1], 3'd0, d.offset[0]};
  endfunction

  task automatic push_cap(input cap_desc_t d, input bit want_err = 1'b0);
    apb_write(A_CAP0, cap0_word(d));
    apb_write(A_CAP1, {1'b0, d.cinit});
    apb_write(A_CAP2, cap2_word(d));
    // The model goes first because the head can change before the response
    if (!want_err)
      model_push_cap(d);
    apb_write(A_CAP_PUSH, 32'd1, want_err);
  endtask

  task automatic push_ev(input ev_desc_t d, input bit want_err = 1'b0);
    apb_write(A_EV0, ev0_word(d));
    apb_write(A_EV1, {23'd0, d.shift});
    apb_write(A_EV2, ev2_word(d));
    apb_write(A_EV3, ev3_word(d));
    if (!want_err)
      model_push_ev(d);
    apb_write(A_EV_PUSH, 32'd1, want_err);
  endtask

  function automatic cap_desc_t make_cap(input bit snapshot, input int n_rb = 24);
    cap_desc_t d;
    d.snapshot = snapshot;
    d.carrier  = 3'($urandom);
    d.slot     = 7'($urandom);
    d.symbol   = 4'($urandom_range(0, 13));
    d.comb     = 2'($urandom);
    d.cinit    = 31'($urandom);
    d.rb_start = 8'($urandom_range(0, 275 - n_rb));
    d.n_rb     = 7'(n_rb);
    make_cap   = d;
  endfunction

  function automatic ev_desc_t make_ev(input bit snapshot);
    ev_desc_t d;
    d             = '0;
    d.tag         = 8'($urandom);
    d.snapshot    = snapshot;
    d.nsym        = 2'd2;
    d.interleaved = 1'b1;
    d.bundle      = 3'd6;
    d.interleave  = 3'd2;
    d.n_rb        = 7'd84;
    d.shift       = 9'($urandom_range(0, 274));
    d.cand[1]     = 4'd7;
    d.cand[2]     = 4'd3;
    d.cand[3]     = 4'd1;
    d.offset[1]   = 5'($urandom_range(0, 6));
    make_ev       = d;
  endfunction

  // Reference legality, from the definitions of N_CCE, NB and C_a
  function automatic bit ev_legal_model(input ev_desc_t d);
    int n_reg;
    int n_cce;
    int nb;
    int l;
    int r;
    n_reg = int'(d.n_rb) * int'(d.nsym);
    n_cce = n_reg / 6;
    l     = int'(d.bundle);
    r     = int'(d.interleave);
    ev_legal_model = 1'b1;
    if (d.nsym < 1 || d.nsym > 3)
      ev_legal_model = 1'b0;
    if (d.n_rb % 6 != 0 || d.n_rb < 6 || d.n_rb > 84)
      ev_legal_model = 1'b0;
    if (!d.interleaved && l != 6)
      ev_legal_model = 1'b0;
    if (d.interleaved) begin
      if (d.nsym == 3 && !(l == 3 || l == 6))
        ev_legal_model = 1'b0;
      if (d.nsym != 3 && !(l == 2 || l == 6))
        ev_legal_model = 1'b0;
      if (!(r == 2 || r == 3 || r == 6))
        ev_legal_model = 1'b0;
      if (ev_legal_model) begin
        nb = n_reg / l;
        if (nb % r != 0)
          ev_legal_model = 1'b0;
      end
    end
    if (d.shift > 274)
      ev_legal_model = 1'b0;
    for (int a = 0; a < 4; a++) begin
      automatic int la = 2 << a;
      automatic int ca = n_cce / la;
      automatic int m  = int'(d.cand[a]);
      if (m > 0 && (m > 8 || ca == 0 || m > ca || int'(d.offset[a]) >= ca))
        ev_legal_model = 1'b0;
    end
  endfunction

  function automatic bit cap_legal_model(input cap_desc_t d);
    cap_legal_model = (d.n_rb % 6 == 0) && d.n_rb >= 6 && d.n_rb <= 84 &&
                      (int'(d.rb_start) + int'(d.n_rb) <= 275) && d.symbol <= 13;
  endfunction

  // Mostly legal by construction, then at times one field disturbed
  function automatic ev_desc_t random_ev();
    ev_desc_t d;
    int       n_cce;
    int       cces;
    d             = '0;
    d.tag         = 8'($urandom);
    d.snapshot    = 1'($urandom);
    d.nsym        = 2'($urandom_range(1, 3));
    d.n_rb        = 7'(6 * $urandom_range(1, 14));
    d.interleaved = 1'($urandom);
    d.shift       = 9'($urandom_range(0, 274));
    n_cce         = int'(d.n_rb) * int'(d.nsym) / 6;
    if (!d.interleaved)
      d.bundle = 3'd6;
    else if (d.nsym == 2'd3)
      d.bundle = $urandom_range(0, 1) ? 3'd3 : 3'd6;
    else
      d.bundle = $urandom_range(0, 1) ? 3'd2 : 3'd6;
    d.interleave = 3'(($urandom_range(0, 2) == 0) ? 2 : ($urandom_range(0, 1) ? 3 : 6));
    for (int a = 0; a < 4; a++) begin
      cces = n_cce >> (a + 1);
      if (cces > 0 && $urandom_range(0, 3) != 0) begin
        d.cand[a]   = 4'($urandom_range(1, (cces < 8) ? cces : 8));
        d.offset[a] = 5'($urandom_range(0, cces - 1));
      end
    end
    case ($urandom_range(0, 11))
      0:       d.nsym       = 2'($urandom);
      1:       d.n_rb       = 7'($urandom);
      2:       d.bundle     = 3'($urandom);
      3:       d.interleave = 3'($urandom);
      4:       d.shift      = 9'($urandom_range(270, 511));
      5:       d.cand[$urandom_range(0, 3)]   = 4'($urandom);
      6:       d.offset[$urandom_range(0, 3)] = 5'($urandom);
      7:       d.interleaved = ~d.interleaved;
      default: d.tag        = d.tag;
    endcase
    random_ev = d;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic clk_reset_pulse(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic full_reset();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    model_reset();
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_wait_ready();
  endtask

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Waits until the capture queue and evaluation engine are idle
  task automatic wait_jobs_idle(input int limit);
    int n;
    n = 0;
    while ((cap_level != 0 || ev_level != 0 || ev_active) && n < limit) begin
      @(posedge clk);
      n++;
    end
    check(n < limit, $sformatf("jobs still pending after %0d cycles (cap %0d, ev %0d, active %0b)",
                               limit, cap_level, ev_level, ev_active));
  endtask

  // ===========================================================================
  // Test groups
  // ===========================================================================

  // In a four-state simulator every control output must be known once both
  // resets have been applied
  task automatic test_known_after_reset();
    $display("-- control outputs known after reset");
    check(!$isunknown({apb_pready, apb_pslverr, apb_prdata}), "APB outputs unknown after reset");
    check(!$isunknown({rb_req, rb_done, ap_req}), "register bus unknown after reset");
    check(!$isunknown({cap_valid, cap_new, cap_allowed, cap_level}), "capture head unknown after reset");
    check(!$isunknown({ev_start, ev_active, ev_level, snap_valid, missed_event}), "evaluation control unknown after reset");
    check(!$isunknown({lnp0, lnp1, oos_al, is_al, flag_gran, q_out, q_in}), "configuration unknown after reset");
    check(!$isunknown({noise_log0, noise_log1, ev_noise_log}), "noise logs unknown after reset");
  endtask

  task automatic test_register_file();
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h024, 12'h03C, 12'h050, 12'h05C, 12'h074, 12'h3FC, 12'h800, 12'hFFC};
    logic [11:0] job_words [10] = '{A_CAP0, A_CAP1, A_CAP2, A_CAP_PUSH, A_EV0, A_EV1, A_EV2, A_EV3, A_EV_PUSH, A_ERR};
    $display("-- register file");
    apb_expect(A_ID, 32'h524C_4D02);
    apb_expect(A_STATUS, 32'h0000_0000);
    apb_expect(A_ERR, 32'h0);
    apb_expect(A_MISSED, 32'h0);
    apb_expect(A_NOISE0, 32'h0);
    apb_expect(A_NOISE1, 32'h0);
    apb_expect(A_LNP, {6'd0, 10'd256, 6'd0, 10'd133});
    apb_expect(A_FLAGCFG, 32'h0000_0006);
    apb_expect(A_THRESH, {16'd1311, 16'd6554});
    foreach (job_words[i])
      apb_expect(job_words[i], 32'h0);

    apb_write(A_LNP, 32'hFFFF_FFFF);
    apb_expect(A_LNP, 32'h03FF_03FF);
    apb_write(A_FLAGCFG, 32'hFFFF_FFFF);
    apb_expect(A_FLAGCFG, 32'h0000_001F);
    apb_write(A_THRESH, 32'h1234_ABCD);
    apb_expect(A_THRESH, 32'h1234_ABCD);
    apb_write(A_CAP0, 32'hFFFF_FFFF);
    apb_expect(A_CAP0, 32'h130F_07F7);
    apb_write(A_CAP1, 32'hFFFF_FFFF);
    apb_expect(A_CAP1, 32'h7FFF_FFFF);
    apb_write(A_CAP2, 32'hFFFF_FFFF);
    apb_expect(A_CAP2, 32'h007F_00FF);
    apb_write(A_EV0, 32'hFFFF_FFFF);
    apb_expect(A_EV0, 32'h7F07_7FFF);
    apb_write(A_EV1, 32'hFFFF_FFFF);
    apb_expect(A_EV1, 32'h0000_01FF);
    apb_write(A_EV2, 32'hFFFF_FFFF);
    apb_expect(A_EV2, 32'h0000_FFFF);
    apb_write(A_EV3, 32'hFFFF_FFFF);
    apb_expect(A_EV3, 32'h1F1F_1F1F);
    apb_expect(A_CAP_PUSH, 32'h0);
    apb_expect(A_EV_PUSH, 32'h0);

    // Byte offsets are ignored
    apb_expect(12'h002, 32'h524C_4D02);

    // Read-only registers keep their values
    apb_write(A_ID, 32'h0);
    apb_expect(A_ID, 32'h524C_4D02);
    apb_write(A_NOISE0, 32'hFFF);
    apb_expect(A_NOISE0, 32'h0);
    apb_write(A_STATUS, 32'hFFFF_FFFF);
    apb_expect(A_STATUS, 32'h0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      automatic logic [11:0] a = unmapped[i];
      apb_write(a, 32'hFFFF_FFFF, 1'b1);
      apb_read(a, data, 1'b1);
      check(data == 32'h0, $sformatf("unmapped read 0x%03h = 0x%08h", a, data));
    end
    apb_expect(A_LNP, 32'h03FF_03FF);
    apb_expect(A_ERR, 32'h0);
    check(lnp0 == 10'h3FF && lnp1 == 10'h3FF && oos_al == 2'd3 && is_al == 2'd3 && flag_gran &&
          q_out == 16'hABCD && q_in == 16'h1234, "configuration outputs");
  endtask

  task automatic test_table();
    logic [31:0] words [256];
    logic [31:0] data;
    $display("-- table");
    table_random_stall = 1'b1;
    for (int i = 0; i < 256; i++) begin
      words[i] = $urandom;
      apb_write(12'(A_TABLE + 4 * i), words[i]);
    end
    for (int n = 0; n < 64; n++) begin
      automatic int i = $urandom_range(0, 255);
      apb_expect(12'(A_TABLE + 4 * i), words[i]);
    end
    apb_expect(12'h7FC, words[255]);

    // A held engine stall only delays the access
    table_stall = 1'b1;
    fork
      begin
        apb_write(12'h404, 32'hCAFE_0001);
      end
      begin
        wait_clk(300);
        check(table_mem[1] == words[1], "table written during an engine stall");
        table_stall = 1'b0;
      end
    join
    check(table_mem[1] == 32'hCAFE_0001, "stalled table write lost");
    table_random_stall = 1'b0;
  endtask

  task automatic test_cap_push();
    cap_desc_t d;
    logic [31:0] data;
    int          bad_counts [4] = '{0, 5, 90, 126};
    $display("-- capture pushes");
    occasion_mode    = 0;
    occasion_request = 1'b0;

    // Illegal parameters
    d = make_cap(1'b0);
    d.n_rb = 7'd25;
    push_cap(d, 1'b1);
    apb_expect(A_ERR, 32'h04);
    apb_write(A_ERR, 32'h04);
    apb_expect(A_ERR, 32'h00);
    foreach (bad_counts[i]) begin
      d = make_cap(1'b0);
      d.n_rb = 7'(bad_counts[i]);
      push_cap(d, 1'b1);
    end
    d = make_cap(1'b0, 84);
    d.rb_start = 8'd192;
    push_cap(d, 1'b1);
    d.rb_start = 8'd191;
    push_cap(d);
    d = make_cap(1'b1, 6);
    d.symbol = 4'd14;
    push_cap(d, 1'b1);
    apb_expect(A_STATUS, 32'h1, 32'hF);
    apb_expect(A_ERR, 32'h04);

    // Fill the queue
    for (int i = 0; i < 3; i++)
      push_cap(make_cap(1'($urandom), 6 * $urandom_range(1, 14)));
    apb_expect(A_STATUS, 32'h4, 32'hF);
    push_cap(make_cap(1'b0), 1'b1);
    apb_expect(A_ERR, 32'h05);
    apb_write(A_ERR, 32'h01);
    apb_expect(A_ERR, 32'h04);
    apb_write(A_ERR, 32'h1F);
    apb_expect(A_ERR, 32'h00);

    // Drain in order
    scoreboard_on = 1'b1;
    for (int i = 0; i < 4; i++) begin
      occasion_request = 1'b1;
      wait (!occasion_request);
      wait_clk(capture_length + 4);
    end
    apb_expect(A_STATUS, 32'h0, 32'hF);
    check(cap_next == 4, "four captures ended");
    check(missed_seen == 0, "no capture missed");
    apb_read(A_STATUS, data);
    check(data[11:10] == snap_valid && snap_valid != 2'b00, "snapshot valid bits");
    apb_read(A_NOISE0, data);
    check(data[11:0] == noise_log0, "NOISE0");
    apb_read(A_NOISE1, data);
    check(data[11:0] == noise_log1, "NOISE1");
  endtask

  task automatic test_ev_push();
    ev_desc_t d;
    int       legal_count;
    int       illegal_count;
    logic [31:0] data;
    $display("-- evaluation pushes");
    scoreboard_on = 1'b1;

    // Fill the queue while nothing may start
    res_space = 1'b0;
    for (int i = 0; i < 8; i++)
      push_ev(make_ev(1'($urandom)));
    apb_expect(A_STATUS, 32'h80, 32'hF0);
    push_ev(make_ev(1'b0), 1'b1);
    apb_expect(A_ERR, 32'h02, 32'h0A);
    apb_write(A_ERR, 32'h1F);
    check(!ev_active, "evaluation started without result space");
    res_space = 1'b1;
    wait_jobs_idle(2000);

    // Named illegal cases
    d = make_ev(1'b0);
    d.nsym = 2'd0;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.n_rb = 7'd90;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.interleaved = 1'b0;
    d.bundle      = 3'd2;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.nsym   = 2'd3;
    d.bundle = 3'd2;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.interleave = 3'd4;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.shift = 9'd275;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.cand[0] = 4'd9;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.n_rb        = 7'd6;
    d.nsym        = 2'd1;
    d.interleaved = 1'b0;
    d.cand        = '0;
    d.offset      = '0;
    d.cand[0]     = 4'd1;
    push_ev(d, 1'b1);
    d.cand        = '0;
    d.interleaved = 1'b1;
    d.bundle      = 3'd2;
    d.interleave  = 3'd3;
    push_ev(d);
    d.interleave  = 3'd2;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.cand[3]   = 4'd2;
    push_ev(d, 1'b1);
    d = make_ev(1'b0);
    d.offset[3] = 5'd1;
    push_ev(d, 1'b1);
    apb_expect(A_ERR, 32'h08, 32'h0F);
    apb_write(A_ERR, 32'h08);
    wait_jobs_idle(2000);

    // Random descriptors against the reference
    legal_count   = 0;
    illegal_count = 0;
    ev_hold       = 2;
    for (int n = 0; n < 400; n++) begin
      automatic bit legal;
      d     = random_ev();
      legal = ev_legal_model(d);
      push_ev(d, !legal);
      if (legal)
        legal_count++;
      else
        illegal_count++;
      if (n % 50 == 0) begin
        apb_read(A_ERR, data);
        check(data[3] == (illegal_count != 0), "ERR.ev_param after random pushes");
        apb_write(A_ERR, 32'h1F);
        illegal_count = 0;
      end
    end
    wait_jobs_idle(2000);
    check(ev_next == evs.size(), $sformatf("%0d of %0d evaluations started", ev_next, evs.size()));
    $display("   random evaluation descriptors: %0d legal", legal_count);
  endtask

  // Capture A and evaluation E1, then capture B and evaluation E2, all on
  // snapshot 0, with B pushed while E1 runs.
  task automatic test_snapshot_order(input bit b_occasion_during_e1);
    int e1;
    int e2;
    int b;
    logic [31:0] data;
    $display("-- snapshot order, B occasion %s E1", b_occasion_during_e1 ? string'("during") : string'("after"));
    full_reset();
    scoreboard_on    = 1'b1;
    occasion_mode    = 0;
    ev_hold_forever  = 1'b1;
    res_space        = 1'b1;

    push_cap(make_cap(1'b0));
    push_ev(make_ev(1'b0));
    e1 = evs.size() - 1;
    check(!ev_active, "E1 started before capture A ended");
    occasion_request = 1'b1;
    wait (ev_active);
    check(caps[0].ended && !caps[0].missed, "capture A ended ok before E1");

    push_cap(make_cap(1'b0));
    b = caps.size() - 1;
    push_ev(make_ev(1'b0));
    e2 = evs.size() - 1;
    apb_expect(A_STATUS, 32'h0000_0211, 32'h0000_02FF);
    check(cap_valid && !cap_allowed, "capture B may not write while E1 runs");

    if (b_occasion_during_e1) begin
      occasion_request = 1'b1;
      wait (!occasion_request);
      wait_clk(3);
      check(caps[b].ended && caps[b].missed, "capture B missed its occasion");
      apb_expect(A_MISSED, 32'h1);
      apb_expect(A_ERR, 32'h10);
      apb_expect(A_STATUS, 32'h0, 32'h0C00);
    end

    wait_clk(200);
    check(ev_running_id == e1, "E1 still running");
    check(ev_next == e2, "E2 has not started");
    ev_hold_forever = 1'b0;
    ev_hold         = 3;
    wait (ev_done);
    wait_clk(2);

    if (!b_occasion_during_e1) begin
      check(cap_allowed, "capture B may write once E1 ended");
      check(!ev_active, "E2 waits for capture B");
      occasion_request = 1'b1;
    end
    wait_jobs_idle(2000);
    check(ev_next == e2 + 1, "E2 ran");
    check(evs[e1].ended && evs[e2].ended, "both evaluations ended");
    apb_read(A_STATUS, data);
    check(data[10] == !b_occasion_during_e1, "snapshot 0 valid bit");

    // Clearing writes
    if (b_occasion_during_e1) begin
      apb_write(A_MISSED, 32'h0);
      apb_expect(A_MISSED, 32'h0);
      apb_write(A_ERR, 32'h10);
      apb_expect(A_ERR, 32'h0);
    end
  endtask

  // Random pushes on both snapshots with random occasions and result space
  task automatic test_random_jobs(input int pushes, input int rate, input int hold);
    $display("-- random jobs, occasion rate 1/%0d, evaluations up to %0d cycles", rate, hold);
    full_reset();
    missed_seen     = 0;
    scoreboard_on   = 1'b1;
    occasion_mode   = 1;
    occasion_rate   = rate;
    ev_hold_forever = 1'b0;
    for (int n = 0; n < pushes; n++) begin
      ev_hold   = $urandom_range(0, hold);
      res_space = ($urandom_range(0, 3) != 0);
      if ($urandom_range(0, 1) == 0) begin
        if (cap_level < 4)
          push_cap(make_cap(1'($urandom), 6 * $urandom_range(1, 14)));
      end else begin
        if (ev_level < 7)
          push_ev(make_ev(1'($urandom)));
      end
    end
    res_space = 1'b1;
    wait_jobs_idle(20000);
    check(cap_next == caps.size() && ev_next == evs.size(), "every random job finished");
    $display("   random jobs: %0d captures (%0d missed), %0d evaluations", caps.size(), missed_seen, evs.size());
    occasion_mode = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets alone, in mid-transfer
  // ---------------------------------------------------------------------------

  // An rst_n pulse at a swept offset into a TABLE write. A write answered
  // OKAY must have reached the table, and one answered PSLVERR must not.
  task automatic test_clk_reset_sweep(input int pulse_ps, input int steps, input int step_ps);
    logic [31:0] rdata;
    bit          err;
    int          okay_count;
    int          refused_count;
    $display("-- rst_n pulses of %0d ps across a table write", pulse_ps);
    okay_count    = 0;
    refused_count = 0;
    for (int s = 0; s < steps; s++) begin
      automatic logic [31:0] value = {16'hA000 + 16'(s), 16'($urandom)};
      automatic logic [31:0] old   = table_mem[8];
      @(posedge pclk);
      fork
        begin
          apb_transfer(1'b1, 12'h420, value, rdata, err);
        end
        begin
          #(s * step_ps + $urandom_range(0, step_ps - 1));
          clk_reset_pulse(pulse_ps);
        end
      join
      if (!err) begin
        okay_count++;
        check(table_mem[8] == value, $sformatf("step %0d: OKAY but the table word is not written", s));
      end else begin
        refused_count++;
        check(table_mem[8] == old, $sformatf("step %0d: PSLVERR but the table word was written", s));
      end
      apb_wait_ready();
      apb_expect(A_LNP, {6'd0, 10'd256, 6'd0, 10'd133});
    end
    $display("   %0d OKAY, %0d PSLVERR", okay_count, refused_count);
  endtask

  // A register write whose request is raised while clk is in a short reset
  // must not be made, however short the reset.
  task automatic test_short_clk_reset();
    logic [31:0] rdata;
    bit          err;
    int          refused;
    $display("-- short rst_n held across a request");
    refused = 0;
    for (int s = 0; s < 40; s++) begin
      @(posedge pclk);
      fork
        begin
          apb_transfer(1'b1, A_THRESH, 32'h5555_0000 + 32'(s), rdata, err);
        end
        begin
          // The request rises one pclk period after the setup phase.
          @(posedge u_apb.req_p);
          clk_reset_pulse(CLK_LOW + CLK_HIGH + 50 * s);
        end
      join
      // The request went up while rst was asserted or before rst_n left the
      // synchronizer, so it cannot have been made after the reset.
      apb_wait_ready();
      if (err)
        refused++;
      apb_expect(A_THRESH, {16'd1311, 16'd6554});
    end
    check(refused > 0, "short resets refused no transfer");
    $display("   %0d of 40 refused", refused);
  endtask

  // A transfer set up in the first pclk cycle after each reset input rises
  task automatic test_reset_in_first_cycle();
    logic [31:0] data;
    bit          err;
    $display("-- access in the first cycle after each reset");

    // rst_n alone
    apb_write(A_LNP, 32'h0011_0022);
    @(posedge pclk);
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    rst_n = 1'b1;
    apb_transfer(1'b1, A_LNP, 32'h0033_0044, data, err);
    check(err, "write in the first cycle after rst_n answered OKAY");
    apb_wait_ready();
    apb_expect(A_LNP, {6'd0, 10'd256, 6'd0, 10'd133});
    apb_write(A_LNP, 32'h0055_0066);
    apb_expect(A_LNP, 32'h0055_0066);

    // presetn alone: the clk domain keeps its state
    apb_write(A_THRESH, 32'h0102_0304);
    @(posedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    apb_transfer(1'b1, A_THRESH, 32'h0506_0708, data, err);
    check(err, "write in the first cycle after presetn answered OKAY");
    apb_wait_ready();
    apb_expect(A_THRESH, 32'h0102_0304);
    apb_expect(A_LNP, 32'h0055_0066);
  endtask

  // Transfers set up k pclk cycles after presetn rises. Until the bridge
  // has seen the acknowledge low after prst it must refuse, and a refused
  // transfer has no effect.
  task automatic test_after_pclk_reset();
    logic [31:0] data;
    bit          err;
    bit          refused [8];
    $display("-- transfers just after presetn");
    for (int k = 0; k < 8; k++) begin
      automatic logic [31:0] value = 32'h0700_0000 + 32'(k);
      apb_write(A_THRESH, 32'h0000_0000);
      @(posedge pclk);
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      presetn = 1'b1;
      repeat (k) @(posedge pclk);
      apb_transfer(1'b1, A_THRESH, value, data, err);
      refused[k] = err;
      apb_wait_ready();
      apb_read(A_THRESH, data);
      check(err ? data == 32'h0 : data == value, $sformatf("k=%0d: THRESH 0x%08h after PSLVERR %0b", k, data, err));
    end
    // Setup in the first cycle after prst, with the acknowledge synchronizer
    // still at its reset value
    check(refused[0] && refused[1] && refused[2], "transfers before the handshake was idle were accepted");
    check(!refused[7], "a transfer well after presetn was refused");
    $display("   PSLVERR for k = 0..7: %0b%0b%0b%0b%0b%0b%0b%0b", refused[0], refused[1], refused[2], refused[3],
             refused[4], refused[5], refused[6], refused[7]);
  endtask

  // presetn at swept offsets into a transfer: during prst every access ends
  // with PSLVERR, later ones work, and the clk domain is left alone.
  task automatic test_pclk_reset_sweep(input int steps);
    logic [31:0] data;
    bit          err;
    int          taken;
    $display("-- presetn across a transfer");
    taken = 0;
    apb_write(A_LNP, 32'h0000_0000);
    push_cap(make_cap(1'b1));
    for (int s = 0; s < steps; s++) begin
      automatic logic [31:0] value = {6'd0, 10'(s + 1), 6'd0, 10'(s + 1)};
      @(posedge pclk);
      fork
        begin
          #(4 * PCLK_HALF);
          apb_transfer(1'b1, A_LNP, value, data, err);
        end
        begin
          #(s * 500 + $urandom_range(0, 499));
          presetn = 1'b0;
          repeat ($urandom_range(3, 6)) @(posedge pclk);
          // An access phase inside prst ends at once with PSLVERR
          #1;
          check(apb_pready === 1'b1 && apb_pslverr === 1'b1, "PREADY and PSLVERR during prst");
          presetn = 1'b1;
        end
      join
      apb_wait_ready();
      apb_read(A_LNP, data);
      check(data == value || data == {6'd0, 10'(s), 6'd0, 10'(s)},
            $sformatf("step %0d: LNP 0x%08h after a pclk reset", s, data));
      if (data == value)
        taken++;
      else
        apb_write(A_LNP, value);
      apb_expect(A_STATUS, 32'h1, 32'hF);
    end
    $display("   %0d of %0d interrupted writes took effect", taken, steps);
  endtask

  // Reset of clk with jobs queued and an evaluation running
  task automatic test_clk_reset_with_jobs();
    $display("-- rst_n with jobs queued");
    full_reset();
    scoreboard_on   = 1'b1;
    ev_hold_forever = 1'b1;
    res_space       = 1'b1;
    push_ev(make_ev(1'b0));
    push_ev(make_ev(1'b1));
    push_cap(make_cap(1'b0));
    push_cap(make_cap(1'b1));
    wait_clk(5);
    check(ev_active && ev_level == 1 && cap_level == 2, "jobs queued before the reset");
    scoreboard_on = 1'b0;
    clk_reset_pulse(3 * (CLK_LOW + CLK_HIGH));
    wait_clk(3);
    check(!ev_active && ev_level == 0 && cap_level == 0 && !cap_valid, "reset emptied the queues");
    model_reset();
    ev_hold_forever = 1'b0;
    apb_wait_ready();
    apb_expect(A_STATUS, 32'h0);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    errors             = 0;
    checks             = 0;
    apb_transfers      = 0;
    apb_psel           = 1'b0;
    apb_penable        = 1'b0;
    apb_pwrite         = 1'b0;
    apb_paddr          = '0;
    apb_pwdata         = '0;
    table_stall        = 1'b0;
    table_random_stall = 1'b0;
    occasion_mode      = 0;
    occasion_rate      = 50;
    occasion_request   = 1'b0;
    capture_length     = 20;
    ev_hold            = 5;
    ev_hold_forever    = 1'b0;
    res_space          = 1'b1;
    scoreboard_on      = 1'b0;
    missed_seen        = 0;
    for (int i = 0; i < 256; i++)
      table_mem[i] = 32'hDEAD_0000 + 32'(i);
    $timeformat(-12, 0, " ps", 0);
    $display("control_tb: pclk phase %0d ps", pclk_phase);

    full_reset();
    test_known_after_reset();
    test_register_file();
    test_table();
    test_cap_push();
    full_reset();
    test_ev_push();
    test_snapshot_order(1'b0);
    test_snapshot_order(1'b1);
    test_random_jobs(120, 60, 120);
    test_random_jobs(200, 10, 400);
    full_reset();
    test_reset_in_first_cycle();
    test_clk_reset_sweep(3 * (CLK_LOW + CLK_HIGH), 200, 100);
    test_clk_reset_sweep(CLK_LOW + CLK_HIGH + 100, 200, 100);
    test_short_clk_reset();
    test_after_pclk_reset();
    test_pclk_reset_sweep(40);
    test_clk_reset_with_jobs();

    $display("control_tb: %0d checks, %0d errors, %0d APB transfers", checks, errors, apb_transfers);
    if (errors != 0)
      $fatal(1, "control_tb FAILED");
    $display("control_tb PASSED");
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $fatal(1, "control_tb: timeout");
  end

endmodule
