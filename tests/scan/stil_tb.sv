`timescale 1ns/1fs

module stil_tb;

  localparam int MAX_EVENTS = 1 << 18;
  localparam int MAX_STROBES = 1 << 16;
  localparam int MAX_EDGES = 16;

  localparam int KIND_DRIVE = 0;
  localparam int KIND_STROBE = 1;
  localparam int KIND_WINDOW = 2;
  localparam int KIND_SNAPSHOT = 3;

  wire  [2:0] root_clock;
  logic       window = 1'b0;

  `include "stil_cells.svh"
  `include "stil_dut.svh"
  `include "stil_memories.svh"

  // clock pulses inside the capture window
  int   root_rises [3];
  int   root_falls [3];
  int   root_unknown [3];
  real  root_rise_at [3][MAX_EDGES];
  real  root_fall_at [3][MAX_EDGES];

  for (genvar domain = 0; domain < 3; domain++) begin : g_root
    always @(root_clock[domain]) begin
      if (window) begin
        if (root_clock[domain] === 1'b1) begin
          if (root_rises[domain] < MAX_EDGES) root_rise_at[domain][root_rises[domain]] = $realtime;
          root_rises[domain]++;
        end else if (root_clock[domain] === 1'b0) begin
          if (root_falls[domain] < MAX_EDGES) root_fall_at[domain][root_falls[domain]] = $realtime;
          root_falls[domain]++;
        end else begin
          root_unknown[domain]++;
        end
      end
    end
  end

  function automatic logic level(input logic [3:0] code);
    case (code)
      4'd0: return 1'b0;
      4'd1: return 1'b1;
      4'd2: return 1'bz;
      default: return 1'bx;
    endcase
  endfunction

  // STIL-driven run: events in time order, strobes and flop states recorded for the checker
  logic [87:0] event_list [MAX_EVENTS];
  logic        observed [MAX_STROBES];
  logic [CELLS-1:0] snapshot [2];

  task automatic run_events(input string events_file, input string memories, input string out);
    longint now_fs = 0;
    longint when_fs;
    int     kind;
    int     index;
    int     value;
    int     count = 0;
    int     strobes = 0;
    int     file;
    logic [CELLS-1:0] state;
    string  line;
    int     changed_words;
    int     changed_registers;

    file = $fopen(events_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", events_file);
    while ($fgets(line, file) > 0) count++;
    $fclose(file);
    if (count == 0 || count > MAX_EVENTS) $fatal(1, "%0d events in %s", count, events_file);
    $readmemh(events_file, event_list, 0, count - 1);
    for (int number = 0; number < count; number++) begin
      if ($isunknown(event_list[number])) $fatal(1, "event %0d of %s not read", number, events_file);
    end
    $display("%0d events from %s", count, events_file);

    for (int number = 0; number < count; number++) begin
      when_fs = event_list[number][87:24];
      kind = event_list[number][23:20];
      index = event_list[number][19:4];
      value = event_list[number][3:0];
      if (when_fs < now_fs) $fatal(1, "event %0d goes back in time", number);
      if (when_fs > now_fs) #(real'(when_fs - now_fs) / 1.0e6);
      now_fs = when_fs;
      case (kind)
        KIND_DRIVE: drive[index] = level(value[3:0]);
        KIND_STROBE: begin
          if (strobes >= MAX_STROBES) $fatal(1, "more than %0d strobes", MAX_STROBES);
          observed[strobes++] = sense[index];
        end
        KIND_WINDOW: window = value[0];
        KIND_SNAPSHOT: begin
          read_cells(state);
          snapshot[value[0]] = state;
          if (value[0] == 0) begin
            file = $fopen({out, "/memories.txt"}, "w");
            changed_memories(memories, file, changed_words, changed_registers);
            $fwrite(file, "changed %0d %0d\n", changed_words, changed_registers);
            $fclose(file);
          end
        end
        default: $fatal(1, "event %0d of kind %0d", number, kind);
      endcase
    end
    #1.0;

    file = $fopen({out, "/observed.txt"}, "w");
    for (int number = 0; number < strobes; number++) $fwrite(file, "%b\n", observed[number]);
    $fclose(file);

    file = $fopen({out, "/snapshot.txt"}, "w");
    for (int flop = 0; flop < CELLS; flop++) $fwrite(file, "%b %b\n", snapshot[0][flop], snapshot[1][flop]);
    $fclose(file);

    file = $fopen({out, "/pulses.txt"}, "w");
    for (int domain = 0; domain < 3; domain++) begin
      $fwrite(file, "root %0d %0d %0d %0d\n", domain, root_rises[domain], root_falls[domain], root_unknown[domain]);
      for (int edge_number = 0; edge_number < root_rises[domain] && edge_number < MAX_EDGES; edge_number++)
        $fwrite(file, "rise %0d %0.6f\n", domain, root_rise_at[domain][edge_number]);
      for (int edge_number = 0; edge_number < root_falls[domain] && edge_number < MAX_EDGES; edge_number++)
        $fwrite(file, "fall %0d %0.6f\n", domain, root_fall_at[domain][edge_number]);
    end
    for (int flop = 0; flop < CELLS; flop++) $fwrite(file, "flop %0d %0d\n", flop, cell_pulses[flop]);
    $fclose(file);
    $display("%0d strobes recorded at %0.3f ns", strobes, $realtime);
  endtask

  // Prediction: every scan flop takes its load value from a forced SCD on one edge of all three trees,
  // then the captured tree is pulsed twice from the testbench with the capture inputs applied. The
  // controllers and the scan path between the flops play no part.
  logic [3:0] capture_state [INPUTS];
  logic       load_word [CELLS];

  task automatic pulse_roots(input bit [2:0] roots, input real high, input real low);
    for (int domain = 0; domain < 3; domain++) if (roots[domain]) force_root(domain, 1'b1);
    #(high);
    for (int domain = 0; domain < 3; domain++) if (roots[domain]) force_root(domain, 1'b0);
    #(low);
  endtask

  task automatic predict(input int domain, input real period, input string load_file, input string capture_file,
                         input string memories, input string out);
    int               wrong = 0;
    int               changed_words;
    int               changed_registers;
    int               file;
    logic [CELLS-1:0] state;

    $readmemb(load_file, load_word);
    $readmemh(capture_file, capture_state);
    for (int flop = 0; flop < CELLS; flop++) begin
      if ($isunknown(load_word[flop])) $fatal(1, "load value of cell %0d missing in %s", flop, load_file);
      load_value[flop] = load_word[flop];
    end
    for (int index = 0; index < INPUTS; index++) begin
      if ($isunknown(capture_state[index])) $fatal(1, "input %0d missing in %s", index, capture_file);
      drive[index] = level(capture_state[index]);
    end

    for (int root = 0; root < 3; root++) force_root(root, 1'b0);
    drive[SCAN_EN] = 1'b1;
    drive[SCAN_CLK] = 1'b0;
    #50.0;
    force_scan_data();
    #10.0;
    pulse_roots(3'b111, 10.0, 10.0);
    release_scan_data();
    #10.0;
    read_cells(state);
    for (int flop = 0; flop < CELLS; flop++) begin
      if (state[flop] !== load_value[flop]) begin
        if (wrong < 5) $display("cell %0d holds %b after the deposit, not %b", flop, state[flop], load_value[flop]);
        wrong++;
      end
    end
    if (wrong != 0) $fatal(1, "deposit failed in %0d of %0d cells", wrong, CELLS);
    changed_memories(memories, 0, changed_words, changed_registers);
    if (changed_words != 0 || changed_registers != 0)
      $fatal(1, "deposit changed %0d SRAM words and %0d output registers", changed_words, changed_registers);

    drive[SCAN_EN] = level(capture_state[SCAN_EN]);
    #100.0;
    capturing = 1'b1;
    pulse_roots(3'b001 << domain, period / 2.0, period / 2.0);
    pulse_roots(3'b001 << domain, period / 2.0, period / 2.0);
    capturing = 1'b0;
    #(period);

    file = $fopen({out, "/accesses.txt"}, "w");
    write_accesses(file);
    $fclose(file);

    read_cells(state);
    file = $fopen({out, "/predicted.txt"}, "w");
    for (int flop = 0; flop < CELLS; flop++) $fwrite(file, "%b\n", state[flop]);
    $fclose(file);
    release_roots();
    $display("prediction of domain %0d written for %0d cells after a deposit into %0d cells", domain, CELLS, CELLS);
  endtask

  initial begin
    string events_file;
    string load_file;
    string capture_file;
    string out;
    string memories;
    int    domain;
    real   period;

    drive = '0;
    if (!$value$plusargs("out=%s", out)) $fatal(1, "+out=DIR missing");

    // both runs start from the same SRAM contents and output registers, so the SRAM-fed flops can be predicted
    if (!$value$plusargs("memories=%s", memories)) $fatal(1, "+memories=DIR missing");
    fill_memories(memories);

    if ($value$plusargs("events=%s", events_file)) begin
      run_events(events_file, memories, out);
    end else if ($value$plusargs("predict=%d", domain)) begin
      if (!$value$plusargs("period=%f", period)) $fatal(1, "+period=NS missing");
      if (!$value$plusargs("load=%s", load_file)) $fatal(1, "+load=FILE missing");
      if (!$value$plusargs("capture=%s", capture_file)) $fatal(1, "+capture=FILE missing");
      predict(domain, period, load_file, capture_file, memories, out);
    end else begin
      $fatal(1, "+events=FILE or +predict=DOMAIN needed");
    end
    $finish;
  end

endmodule
