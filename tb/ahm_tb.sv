module ahm_tb;

  localparam int PARAM_WORDS = 16;
  localparam int AXIS_CAPACITY = 262144;
  localparam int READY_CAPACITY = 65536;
  localparam int APB_CAPACITY = 4096;
  localparam int PULSE_CAPACITY = 256;
  localparam int REPORT_CAPACITY = 65536;
  localparam int IRQ_CAPACITY = 4096;
  localparam int EVENT_CAPACITY = 2 * PULSE_CAPACITY + 2;
  localparam longint HALF_PERIOD_PS = 509;
  localparam longint PCLK_HALF_PERIOD_PS = 5000;
  localparam int APB_TIMEOUT_EDGES = 256;
  localparam int LANES = 8;
  localparam int NEVER = 32'h7fffffff;

  // a netlist may start from any state, so outputs are judged only after
  // this many edges of the clock have seen its reset asserted
  localparam int RESET_ACTED_EDGES = 3;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_SETUP_DRIVEN,
    APB_SETUP_DONE,
    APB_ACCESS
  } apb_state_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_WAIT,
    PHASE_DONE
  } apb_phase_t;

  // design ports
  logic clk;
  logic rst_n;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic irq;
  logic pclk;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  ahm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .irq(irq),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [31:0] params [PARAM_WORDS];
  logic [183:0] axis_in [AXIS_CAPACITY];
  logic [35:0] ready_runs [READY_CAPACITY];
  logic [79:0] apb_in [APB_CAPACITY];
  logic [71:0] apb_exp [APB_CAPACITY];
  logic [67:0] pulses [PULSE_CAPACITY];
  logic [95:0] report_exp [REPORT_CAPACITY];
  logic [35:0] irq_exp [IRQ_CAPACITY];

  int axis_count;
  int ready_count;
  int apb_count;
  int pulse_count;
  int report_count;
  int irq_count;
  int last_edge;
  bit workload;

  string run_name;
  string case_dir;
  real period_ns;
  bit failed;
  bit finished;

  // reset events in time order
  longint event_time [EVENT_CAPACITY];
  logic [1:0] event_mask [EVENT_CAPACITY];
  logic event_level [EVENT_CAPACITY];
  int event_count;
  int event_next;

  // time base
  longint now_ps;
  longint watchdog_ps;
  longint clk_next_ps;
  longint pclk_next_ps;
  int clk_edge;
  int pclk_edge;

  // clk domain, values seen just before the rising edge
  logic seen_rst_n;
  logic seen_s_tvalid;
  logic seen_s_tready;
  logic [127:0] seen_s_tdata;
  logic [15:0] seen_s_tuser;
  logic seen_s_tlast;
  logic seen_m_tvalid;
  logic seen_m_tready;
  logic [63:0] seen_m_tdata;
  logic seen_irq;
  bit main_reset_in_cycle;
  bit main_low_since_edge;
  int main_reset_edges;
  int main_open_edge;

  // clk domain state
  int axis_index;
  int ready_run;
  longint ready_run_end;
  int report_index;
  int irq_index;
  logic irq_last;
  bit s_waiting;
  logic [144:0] s_waiting_beat;
  bit m_waiting;
  logic [63:0] m_waiting_data;

  // pclk domain, values seen just before the rising edge
  logic seen_presetn;
  logic seen_psel;
  logic seen_penable;
  logic seen_pwrite;
  logic [11:0] seen_paddr;
  logic [31:0] seen_pwdata;
  logic seen_pready;
  logic [31:0] seen_prdata;
  logic seen_pslverr;
  bit apb_reset_in_cycle;
  bit apb_low_since_edge;
  int apb_reset_edges;

  // pclk domain state
  apb_state_t apb_state;
  apb_phase_t apb_last_phase;
  logic [44:0] apb_last_request;
  int apb_index;
  int apb_setup_edge;

  // workload measurement
  int phase_start_symbol [2];
  int phase_end_symbol [2];
  int phase_first [2][LANES];
  int phase_last [2][LANES];
  int phase_spacing [2][LANES][$];
  bit phase_done [2][LANES];
  int summary_edges [$];

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s", message);
    end
    failed = 1'b1;
  endfunction

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // count the lines that hold a word, or -1 for a file that cannot be opened
  function automatic int word_lines(string path);
    int fd;
    int lines;
    int position;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, fd) > 0) begin
      position = 0;
      while (position < text.len() && (text[position] == " " || text[position] == "\t")) begin
        position++;
      end
      if (position < text.len() && is_hex_digit(text[position])) begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic void check_case_file(string name, int count, int capacity);
    int lines;
    lines = word_lines({case_dir, "/", name});
    if (lines < 0) begin
      fail($sformatf("case file %s/%s cannot be read", case_dir, name));
    end else if (count > capacity) begin
      fail($sformatf("%s holds %0d entries, the bench takes at most %0d", name, count, capacity));
    end else if (lines != ((count == 0) ? 1 : count)) begin
      fail($sformatf("%s holds %0d words, params.hex gives %0d entries", name, lines, count));
    end
  endfunction

  function automatic void add_reset_event(longint time_ps, logic [1:0] mask, logic level);
    int position;
    position = event_count;
    while (position > 0 && event_time[position - 1] > time_ps) begin
      event_time[position] = event_time[position - 1];
      event_mask[position] = event_mask[position - 1];
      event_level[position] = event_level[position - 1];
      position--;
    end
    event_time[position] = time_ps;
    event_mask[position] = mask;
    event_level[position] = level;
    event_count++;
  endfunction

  task automatic load_case();
    string params_path;
    params_path = {case_dir, "/params.hex"};
    if (word_lines(params_path) != PARAM_WORDS) begin
      fail($sformatf("%s is missing or does not hold %0d words", params_path, PARAM_WORDS));
      return;
    end
    $readmemh(params_path, params);
    axis_count = params[0];
    ready_count = params[1];
    apb_count = params[2];
    pulse_count = params[3];
    report_count = params[4];
    irq_count = params[5];
    last_edge = params[6];
    workload = params[9][0];
    for (int phase = 0; phase < 2; phase++) begin
      phase_start_symbol[phase] = int'(params[14 + phase][31:16]);
      phase_end_symbol[phase] = int'(params[14 + phase][15:0]);
    end

    check_case_file("axis_in.hex", axis_count, AXIS_CAPACITY);
    check_case_file("tready.hex", ready_count, READY_CAPACITY);
    check_case_file("apb_in.hex", apb_count, APB_CAPACITY);
    check_case_file("apb_exp.hex", apb_count, APB_CAPACITY);
    check_case_file("resets.hex", pulse_count, PULSE_CAPACITY);
    check_case_file("m_axis_exp.hex", report_count, REPORT_CAPACITY);
    check_case_file("irq_exp.hex", irq_count, IRQ_CAPACITY);
    if (last_edge <= 0) begin
      fail("params.hex gives no last edge");
    end
    if (failed) begin
      return;
    end

    $readmemh({case_dir, "/axis_in.hex"}, axis_in);
    $readmemh({case_dir, "/tready.hex"}, ready_runs);
    $readmemh({case_dir, "/apb_in.hex"}, apb_in);
    $readmemh({case_dir, "/apb_exp.hex"}, apb_exp);
    $readmemh({case_dir, "/resets.hex"}, pulses);
    $readmemh({case_dir, "/m_axis_exp.hex"}, report_exp);
    $readmemh({case_dir, "/irq_exp.hex"}, irq_exp);

    // field sanity, to catch a file written with other widths
    for (int k = 0; k < axis_count; k++) begin
      if (axis_in[k][151:149] != 0 || axis_in[k][147:144] != 0) begin
        fail($sformatf("axis_in.hex word %0d has stray bits in [151:144]", k));
      end
    end
    for (int k = 0; k < ready_count; k++) begin
      if (ready_runs[k][35:33] != 0) begin
        fail($sformatf("tready.hex word %0d has a value above 1", k));
      end
    end
    for (int k = 0; k < apb_count; k++) begin
      if (apb_in[k][47:45] != 0 || apb_exp[k][39:37] != 0 || apb_exp[k][35:33] != 0) begin
        fail($sformatf("apb_in.hex or apb_exp.hex word %0d has a flag above 1", k));
      end
    end
    for (int k = 0; k < irq_count; k++) begin
      if (irq_exp[k][35:33] != 0) begin
        fail($sformatf("irq_exp.hex word %0d has a value above 1", k));
      end
    end

    event_count = 0;
    add_reset_event(longint'(params[7]), 2'b01, 1'b1);
    add_reset_event(longint'(params[8]), 2'b10, 1'b1);
    for (int k = 0; k < pulse_count; k++) begin
      if (pulses[k][67:64] == 0 || pulses[k][67:64] > 3 || pulses[k][31:0] < pulses[k][63:32]) begin
        fail($sformatf("resets.hex word %0d is not a valid pulse", k));
      end
      add_reset_event(longint'(pulses[k][63:32]), pulses[k][65:64], 1'b0);
      add_reset_event(longint'(pulses[k][31:0]), pulses[k][65:64], 1'b1);
    end
    event_next = 0;
  endtask

  function automatic logic ready_for_edge(int edge_number);
    while (ready_run < ready_count && longint'(edge_number) > ready_run_end) begin
      ready_run++;
      if (ready_run < ready_count) begin
        ready_run_end += longint'(ready_runs[ready_run][31:0]);
      end
    end
    return (ready_run < ready_count) ? ready_runs[ready_run][32] : 1'b1;
  endfunction

  // resets
  task automatic apply_reset_events();
    while (event_next < event_count && event_time[event_next] == now_ps) begin
      if (event_mask[event_next][0]) begin
        rst_n = event_level[event_next];
        if (!rst_n) begin
          s_axis_tvalid = 1'b0;
          main_low_since_edge = 1'b1;
          main_open_edge = NEVER;
        end else begin
          main_open_edge = clk_edge + 4;
          // the register-file models check reads and writes from the first
          // release after the reset has acted, and on through later resets
          if (main_reset_edges >= RESET_ACTED_EDGES) begin
            regfile_check_pkg::armed = 1'b1;
          end
        end
      end
      if (event_mask[event_next][1]) begin
        presetn = event_level[event_next];
        if (!presetn) begin
          apb_low_since_edge = 1'b1;
          psel = 1'b0;
          penable = 1'b0;
          if (apb_state != APB_IDLE) begin
            if (apb_exp[apb_index][36]) begin
              fail($sformatf("apb access %0d: cut off by presetn at %0d ps, expected to complete",
                             apb_index, now_ps));
            end
            apb_index++;
          end
          apb_state = APB_IDLE;
        end
      end
      event_next++;
    end
  endtask

  // clk domain
  task automatic sample_clk_rise();
    seen_rst_n = rst_n;
    seen_s_tvalid = s_axis_tvalid;
    seen_s_tready = s_axis_tready;
    seen_s_tdata = s_axis_tdata;
    seen_s_tuser = s_axis_tuser;
    seen_s_tlast = s_axis_tlast;
    seen_m_tvalid = m_axis_tvalid;
    seen_m_tready = m_axis_tready;
    seen_m_tdata = m_axis_tdata;
    main_reset_in_cycle = main_low_since_edge || !rst_n;
    main_low_since_edge = !rst_n;
  endtask

  task automatic record_workload_report(int edge_number, logic [63:0] data);
    int lane;
    int symbol;
    if (!workload) begin
      return;
    end
    if (data[63:62] == 2'b11) begin
      summary_edges.push_back(edge_number);
      return;
    end
    if (data[63:62] != 2'b01) begin
      return;
    end
    lane = int'(data[58:56]);
    symbol = int'(data[55:46]);

    // a phase runs from a lane's first report of its start symbol to its first report of its end symbol
    for (int phase = 0; phase < 2; phase++) begin
      if (phase_done[phase][lane]) begin
        continue;
      end
      if (phase_first[phase][lane] == 0) begin
        if (symbol == phase_start_symbol[phase]) begin
          phase_first[phase][lane] = edge_number;
          phase_last[phase][lane] = edge_number;
        end
      end else begin
        phase_spacing[phase][lane].push_back(edge_number - phase_last[phase][lane]);
        phase_last[phase][lane] = edge_number;
        phase_done[phase][lane] = (symbol == phase_end_symbol[phase]);
      end
    end
  endtask

  task automatic on_clk_rise();
    bit judge;
    logic [144:0] beat;
    logic [95:0] expected;
    string reset_state;

    judge = main_reset_edges >= RESET_ACTED_EDGES;
    if (!seen_rst_n && main_reset_edges < RESET_ACTED_EDGES) begin
      main_reset_edges++;
    end
    beat = {seen_s_tlast, seen_s_tuser, seen_s_tdata};

    // stream rules on both sides
    if (judge && !main_reset_in_cycle) begin
      if (s_waiting && !seen_s_tvalid) begin
        fail($sformatf("s_axis_tvalid fell at edge %0d before its handshake", clk_edge));
      end else if (s_waiting && beat != s_waiting_beat) begin
        fail($sformatf("s_axis beat changed at edge %0d before its handshake", clk_edge));
      end
      if (m_waiting && !seen_m_tvalid) begin
        fail($sformatf("m_axis_tvalid fell at edge %0d before its handshake, tdata %016h",
                       clk_edge, m_waiting_data));
      end else if (m_waiting && seen_m_tdata != m_waiting_data) begin
        fail($sformatf("m_axis_tdata changed at edge %0d before its handshake: %016h then %016h",
                       clk_edge, m_waiting_data, seen_m_tdata));
      end
    end
    s_waiting = judge && seen_s_tvalid && !seen_s_tready;
    s_waiting_beat = beat;
    m_waiting = judge && seen_m_tvalid && !seen_m_tready;
    m_waiting_data = seen_m_tdata;

    // no transfer while the main reset holds, nor before its release reaches the ports
    if (judge && (!seen_rst_n || clk_edge < main_open_edge) && (seen_s_tready || seen_m_tvalid)) begin
      reset_state = seen_rst_n ? $sformatf("before edge %0d, the first that the reset release allows", main_open_edge)
                               : "while rst_n is asserted";
      if (seen_s_tvalid && seen_s_tready) begin
        fail($sformatf("s_axis handshake at edge %0d %s", clk_edge, reset_state));
      end else if (seen_m_tvalid && seen_m_tready) begin
        fail($sformatf("m_axis handshake at edge %0d %s, tdata %016h", clk_edge, reset_state, seen_m_tdata));
      end else if (seen_s_tready) begin
        fail($sformatf("s_axis_tready high at edge %0d %s", clk_edge, reset_state));
      end else if (seen_m_tvalid) begin
        fail($sformatf("m_axis_tvalid high at edge %0d %s", clk_edge, reset_state));
      end
    end

    // ingress
    if (seen_s_tvalid && seen_s_tready) begin
      axis_index++;
    end

    // reports
    if (judge) begin
      if (seen_m_tvalid && seen_m_tready) begin
        if (report_index >= report_count) begin
          fail($sformatf("m_axis extra beat at edge %0d: tdata %016h", clk_edge, seen_m_tdata));
        end else begin
          expected = report_exp[report_index];
          if (int'(expected[95:64]) != clk_edge || expected[63:0] != seen_m_tdata) begin
            fail($sformatf("m_axis beat %0d: expected %016h at edge %0d, seen %016h at edge %0d",
                           report_index, expected[63:0], expected[95:64], seen_m_tdata, clk_edge));
          end
        end
        record_workload_report(clk_edge, seen_m_tdata);
        report_index++;
      end else if (report_index < report_count && int'(report_exp[report_index][95:64]) <= clk_edge) begin
        expected = report_exp[report_index];
        fail($sformatf("m_axis beat %0d: expected %016h at edge %0d, none seen by edge %0d",
                       report_index, expected[63:0], expected[95:64], clk_edge));
      end
    end
  endtask

  task automatic on_clk_fall();
    bit judge;

    // irq, as loaded at the rising edge just passed
    judge = main_reset_edges >= RESET_ACTED_EDGES;
    if (judge) begin
      if (seen_irq != irq_last) begin
        if (irq_index >= irq_count) begin
          fail($sformatf("irq extra change to %0d at edge %0d", seen_irq, clk_edge));
        end else if (int'(irq_exp[irq_index][31:0]) != clk_edge || irq_exp[irq_index][32] != seen_irq) begin
          fail($sformatf("irq change %0d: expected %0d at edge %0d, seen %0d at edge %0d",
                         irq_index, irq_exp[irq_index][32], irq_exp[irq_index][31:0], seen_irq, clk_edge));
        end
        irq_index++;
        irq_last = seen_irq;
      end else if (irq_index < irq_count && int'(irq_exp[irq_index][31:0]) <= clk_edge) begin
        fail($sformatf("irq change %0d: expected %0d at edge %0d, none seen by edge %0d",
                       irq_index, irq_exp[irq_index][32], irq_exp[irq_index][31:0], clk_edge));
      end
    end

    if (clk_edge >= last_edge) begin
      finished = 1'b1;
      return;
    end

    // stimulus for the next edge
    if (rst_n && axis_index < axis_count && int'(axis_in[axis_index][183:152]) <= clk_edge + 1) begin
      s_axis_tvalid = 1'b1;
      s_axis_tlast = axis_in[axis_index][148];
      s_axis_tuser = axis_in[axis_index][143:128];
      s_axis_tdata = axis_in[axis_index][127:0];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tuser = '0;
      s_axis_tdata = '0;
    end
    m_axis_tready = ready_for_edge(clk_edge + 1);
  endtask

  // pclk domain
  task automatic sample_pclk_rise();
    seen_presetn = presetn;
    seen_psel = psel;
    seen_penable = penable;
    seen_pwrite = pwrite;
    seen_paddr = paddr;
    seen_pwdata = pwdata;
    seen_pready = pready;
    seen_prdata = prdata;
    seen_pslverr = pslverr;
    apb_reset_in_cycle = apb_low_since_edge || !presetn;
    apb_low_since_edge = !presetn;
  endtask

  task automatic complete_access();
    logic [71:0] expected;
    expected = apb_exp[apb_index];
    if (!expected[36]) begin
      fail($sformatf("apb access %0d: expected to be cut off by presetn, completed at pclk edge %0d",
                     apb_index, pclk_edge));
    end else if (int'(expected[71:40]) != pclk_edge) begin
      fail($sformatf("apb access %0d (paddr %03h): expected to complete at pclk edge %0d, completed at %0d",
                     apb_index, seen_paddr, expected[71:40], pclk_edge));
    end else if (seen_pslverr != expected[32]) begin
      fail($sformatf("apb access %0d (paddr %03h): expected pslverr %0d, seen %0d at pclk edge %0d",
                     apb_index, seen_paddr, expected[32], seen_pslverr, pclk_edge));
    end else if (!seen_pwrite && seen_prdata != expected[31:0]) begin
      fail($sformatf("apb access %0d (read %03h): expected prdata %08h, seen %08h at pclk edge %0d",
                     apb_index, seen_paddr, expected[31:0], seen_prdata, pclk_edge));
    end
    apb_index++;
    apb_state = APB_IDLE;
  endtask

  task automatic on_pclk_rise();
    bit judge;
    apb_phase_t phase;
    logic [44:0] request;

    judge = apb_reset_edges >= RESET_ACTED_EDGES;
    if (!seen_presetn && apb_reset_edges < RESET_ACTED_EDGES) begin
      apb_reset_edges++;
    end
    request = {seen_pwrite, seen_paddr, seen_pwdata};

    // apb3 sequencing, with pready judged only in the access phase
    if (!seen_psel) begin
      phase = PHASE_IDLE;
    end else if (!seen_penable) begin
      phase = PHASE_SETUP;
    end else if (!seen_pready) begin
      phase = PHASE_WAIT;
    end else begin
      phase = PHASE_DONE;
    end
    if (seen_penable && !seen_psel) begin
      fail($sformatf("penable without psel at pclk edge %0d", pclk_edge));
    end
    if (!apb_reset_in_cycle) begin
      if ((apb_last_phase == PHASE_SETUP || apb_last_phase == PHASE_WAIT) &&
          (phase == PHASE_IDLE || phase == PHASE_SETUP || request != apb_last_request)) begin
        fail($sformatf("apb access left or changed before pready at pclk edge %0d", pclk_edge));
      end
      if ((apb_last_phase == PHASE_IDLE || apb_last_phase == PHASE_DONE) &&
          (phase == PHASE_WAIT || phase == PHASE_DONE)) begin
        fail($sformatf("apb access phase without a setup phase at pclk edge %0d", pclk_edge));
      end
    end
    apb_last_phase = seen_presetn ? phase : PHASE_IDLE;
    apb_last_request = request;

    // no transfer while presetn holds
    if (judge && !seen_presetn) begin
      if (seen_psel && seen_penable && seen_pready) begin
        fail($sformatf("apb access completed at pclk edge %0d while presetn is asserted", pclk_edge));
      end else if (seen_pready) begin
        fail($sformatf("pready high at pclk edge %0d while presetn is asserted", pclk_edge));
      end
    end

    // access in progress
    if (apb_state == APB_SETUP_DRIVEN) begin
      apb_setup_edge = pclk_edge;
      apb_state = APB_SETUP_DONE;
    end else if (apb_state == APB_ACCESS) begin
      if (seen_pready) begin
        complete_access();
      end else if (pclk_edge - apb_setup_edge >= APB_TIMEOUT_EDGES) begin
        fail($sformatf("apb access %0d: no pready within %0d pclk edges of its setup edge %0d",
                       apb_index, APB_TIMEOUT_EDGES, apb_setup_edge));
      end
    end
  endtask

  task automatic on_pclk_fall();
    logic [79:0] access;
    if (!presetn) begin
      return;
    end
    case (apb_state)
      APB_IDLE: begin
        access = (apb_index < apb_count) ? apb_in[apb_index] : '1;
        if (apb_index < apb_count && int'(access[79:48]) <= pclk_edge + 1) begin
          psel = 1'b1;
          penable = 1'b0;
          pwrite = access[44];
          paddr = access[43:32];
          pwdata = access[31:0];
          apb_state = APB_SETUP_DRIVEN;
        end else begin
          psel = 1'b0;
          penable = 1'b0;
        end
      end
      APB_SETUP_DONE: begin
        penable = 1'b1;
        apb_state = APB_ACCESS;
      end
      default: begin
      end
    endcase
  endtask

  // end of run
  task automatic finish_run();
    real phase_mean [2];
    real phase_median [2];
    real worse_mean;
    real worse_median;
    real span;
    real span_mean;
    int spacing [$];
    int count;
    int snapshots;
    int latest_start;
    int latest_end;
    int closes;
    if (!regfile_check_pkg::armed) begin
      fail("rst_n was never released after the reset had acted, so the register-file check never started");
    end else if (report_index < report_count) begin
      fail($sformatf("m_axis beat %0d: expected %016h at edge %0d, none seen by the last edge %0d",
                     report_index, report_exp[report_index][63:0], report_exp[report_index][95:64], last_edge));
    end else if (irq_index < irq_count) begin
      fail($sformatf("irq change %0d: expected %0d at edge %0d, none seen by the last edge %0d",
                     irq_index, irq_exp[irq_index][32], irq_exp[irq_index][31:0], last_edge));
    end else if (apb_index < apb_count) begin
      fail($sformatf("apb access %0d not completed by the last edge %0d", apb_index, last_edge));
    end
    if (failed) begin
      return;
    end
    if (axis_index < axis_count) begin
      $display("note: %0d of %0d input beats taken by the last edge", axis_index, axis_count);
    end

    if (!workload) begin
      return;
    end
    for (int phase = 0; phase < 2; phase++) begin
      phase_mean[phase] = 0.0;
      phase_median[phase] = 0.0;
      span_mean = 0.0;
      snapshots = 0;
      latest_start = 0;
      latest_end = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!phase_done[phase][lane]) begin
          fail($sformatf("workload phase %0d: lane %0d gave no report of symbol %0d after one of symbol %0d",
                         phase + 1, lane, phase_end_symbol[phase], phase_start_symbol[phase]));
          return;
        end
        if (phase_first[phase][lane] < int'(params[10 + 2 * phase]) ||
            phase_last[phase][lane] > int'(params[11 + 2 * phase])) begin
          fail($sformatf("workload phase %0d: lane %0d runs from edge %0d to %0d, outside edges %0d to %0d",
                         phase + 1, lane, phase_first[phase][lane], phase_last[phase][lane],
                         params[10 + 2 * phase], params[11 + 2 * phase]));
          return;
        end
        spacing = phase_spacing[phase][lane];
        spacing.sort();
        count = spacing.size();
        snapshots += count;
        span = real'(phase_last[phase][lane] - phase_first[phase][lane]);
        span_mean += span / real'(LANES);
        phase_mean[phase] += span / real'(count) / real'(LANES);
        phase_median[phase] += real'(spacing[(count - 1) / 2] + spacing[count / 2]) / 2.0 / real'(LANES);
        latest_start = (phase_first[phase][lane] > latest_start) ? phase_first[phase][lane] : latest_start;
        latest_end = (phase_last[phase][lane] > latest_end) ? phase_last[phase][lane] : latest_end;
      end

      // A phase must pay for exactly one window close. Its summary leaves after the last lane has
      // started the phase, and no later than the last report of the phase.
      closes = 0;
      foreach (summary_edges[k]) begin
        if (summary_edges[k] > latest_start && summary_edges[k] <= latest_end) begin
          closes++;
        end
      end
      if (closes != 1) begin
        fail($sformatf("workload phase %0d: %0d window summaries between edges %0d and %0d, one is needed",
                       phase + 1, closes, latest_start, latest_end));
        return;
      end
      $display("workload phase %0d: symbols %0d to %0d, %0d snapshots, %.1f edges a lane",
               phase + 1, phase_start_symbol[phase], phase_end_symbol[phase], snapshots, span_mean);
      $display("workload phase %0d: %.3f edges a snapshot, median spacing %.1f",
               phase + 1, phase_mean[phase], phase_median[phase]);
    end

    // throughput over the closes, turnaround from the spacing inside a window
    worse_mean = (phase_mean[0] > phase_mean[1]) ? phase_mean[0] : phase_mean[1];
    worse_median = (phase_median[0] > phase_median[1]) ? phase_median[0] : phase_median[1];
    $display("FIGURE msnapshots_per_s %.3f", 8000.0 / (worse_mean * period_ns));
    $display("FIGURE snapshot_cycles %.3f", worse_median);
    $display("FIGURE ranks_per_cycle %0d", ahm_pkg::RANKS_PER_CYCLE);
  endtask

  task automatic run_case(longint half_ps);
    longint next_ps;
    bit clk_rising;
    bit clk_falling;
    bit pclk_rising;
    bit pclk_falling;

    ready_run = 0;
    ready_run_end = (ready_count > 0) ? longint'(ready_runs[0][31:0]) : 0;
    m_axis_tready = ready_for_edge(1);
    clk_next_ps = half_ps;
    pclk_next_ps = PCLK_HALF_PERIOD_PS;

    watchdog_ps = (2 * longint'(last_edge) + 8) * half_ps;
    fork
      begin
        // verilator lint_off ZERODLY
        #(watchdog_ps * 1ps);
        // verilator lint_on ZERODLY
        if (!finished) begin
          $display("BENCH FAIL watchdog: run %s did not end by %0d ps", run_name, watchdog_ps);
          $finish;
        end
      end
    join_none

    // event loop: outputs are sampled before anything changes at an instant,
    // then resets are applied, then clock edges and the stimulus they carry
    while (!failed && !finished) begin
      next_ps = (clk_next_ps < pclk_next_ps) ? clk_next_ps : pclk_next_ps;
      if (event_next < event_count && event_time[event_next] < next_ps) begin
        next_ps = event_time[event_next];
      end
      if (next_ps > now_ps) begin
        // verilator lint_off ZERODLY
        #((next_ps - now_ps) * 1ps);
        // verilator lint_on ZERODLY
      end
      now_ps = next_ps;
      clk_rising = clk_next_ps == now_ps && !clk;
      clk_falling = clk_next_ps == now_ps && clk;
      pclk_rising = pclk_next_ps == now_ps && !pclk;
      pclk_falling = pclk_next_ps == now_ps && pclk;

      if (clk_rising) begin
        sample_clk_rise();
      end
      if (clk_falling) begin
        seen_irq = irq;
      end
      if (pclk_rising) begin
        sample_pclk_rise();
      end

      apply_reset_events();

      if (clk_rising) begin
        clk = 1'b1;
        clk_edge++;
        clk_next_ps += half_ps;
        on_clk_rise();
      end
      if (clk_falling) begin
        clk = 1'b0;
        clk_next_ps += half_ps;
        on_clk_fall();
      end
      if (pclk_rising) begin
        pclk = 1'b1;
        pclk_edge++;
        pclk_next_ps += PCLK_HALF_PERIOD_PS;
        on_pclk_rise();
      end
      if (pclk_falling) begin
        pclk = 1'b0;
        pclk_next_ps += PCLK_HALF_PERIOD_PS;
        on_pclk_fall();
      end
    end
  endtask

  initial begin
    longint half_ps;

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    failed = 1'b0;
    finished = 1'b0;
    event_count = 0;
    event_next = 0;
    now_ps = 0;
    clk_edge = 0;
    pclk_edge = 0;
    main_low_since_edge = 1'b1;
    main_reset_in_cycle = 1'b1;
    main_reset_edges = 0;
    main_open_edge = NEVER;
    axis_index = 0;
    report_index = 0;
    irq_index = 0;
    irq_last = 1'b0;
    s_waiting = 1'b0;
    s_waiting_beat = '0;
    m_waiting = 1'b0;
    m_waiting_data = '0;
    seen_irq = 1'b0;
    apb_low_since_edge = 1'b1;
    apb_reset_in_cycle = 1'b1;
    apb_reset_edges = 0;
    apb_state = APB_IDLE;
    apb_last_phase = PHASE_IDLE;
    apb_last_request = '0;
    apb_index = 0;
    apb_setup_edge = 0;
    axis_count = 0;
    ready_count = 0;
    apb_count = 0;
    pulse_count = 0;
    report_count = 0;
    irq_count = 0;
    last_edge = 0;
    workload = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        phase_first[phase][lane] = 0;
        phase_last[phase][lane] = 0;
        phase_spacing[phase][lane].delete();
        phase_done[phase][lane] = 1'b0;
      end
    end
    summary_edges.delete();

    // run selection and time base
    run_name = "";
    period_ns = 0.0;
    if (!$value$plusargs("test=%s", run_name) || run_name == "") begin
      fail("no +test=<run> given");
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      fail("no +period_ns given");
    end
    half_ps = longint'($rtoi(500.0 * period_ns + 0.5));
    if (!failed && half_ps != HALF_PERIOD_PS) begin
      fail($sformatf("+period_ns=%f gives H = %0d ps, the case files are written for %0d ps",
                     period_ns, half_ps, HALF_PERIOD_PS));
    end
    case_dir = {"tests/cases/", run_name};
    if (!failed) begin
      load_case();
    end
    if (!failed) begin
      run_case(half_ps);
    end
    if (!failed) begin
      finish_run();
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
