package phase_probe_pkg;

  localparam int Phases = 5;
  localparam int MaxFrames = 4;
  localparam int Windows = 4;
  // each phase of each averaged frame, their union, then the windows
  localparam int Union = Phases * MaxFrames;
  localparam int Bins = Union + 1 + Windows;

  // net values at the current sample, which the netlist's own word module fills in and counts
  // on each take
  bit [63:0]       words [];
  bit [63:0]       previous [];
  int unsigned     toggles [][Bins];
  longint unsigned high [][Bins];
  longint unsigned since [];
  longint unsigned samples [Bins];
  longint unsigned sample = 0;
  int unsigned     active [$];
  bit              started = 0;
  bit              rising = 0;
  event            take;

  // SRAM ports: the nets of enable, write and read, and the edges counted by their state
  int unsigned     port_nets [$][3];
  longint unsigned accesses [][Bins][8];

  function automatic void size(input int count);
    words = new[count];
    previous = new[count];
    toggles = new[64 * count];
    high = new[64 * count];
    since = new[64 * count];
  endfunction

  function automatic void add_port(input int unsigned enable, input int unsigned write, input int unsigned read);
    int unsigned nets [3];
    nets = '{enable, write, read};
    port_nets.push_back(nets);
    accesses = new[port_nets.size()](accesses);
  endfunction

  function automatic bit value_of(input int unsigned net);
    return previous[net / 64][net % 64];
  endfunction

  // a net that is high when the bins change has its time so far booked to the old bins
  function automatic void set_bins(input int unsigned next [$]);
    if (next == active)
      return;
    if (started) begin
      for (int k = 0; k < words.size(); k++) begin
        if (previous[k] == 0)
          continue;
        for (int b = 0; b < 64; b++) begin
          if (previous[k][b]) begin
            foreach (active[i])
              high[64 * k + b][active[i]] += sample - since[64 * k + b];
            since[64 * k + b] = sample;
          end
        end
      end
    end
    active = next;
  endfunction

  // at a rising edge the ports' state is that of the sample before it, the one after the falling edge
  function automatic void count_sample();
    bit [63:0] changed;
    int        net;
    if (!started) begin
      previous = words;
      foreach (since[n])
        since[n] = sample;
      started = 1;
    end
    if (rising) begin
      foreach (port_nets[p]) begin
        int state;
        state = 4 * value_of(port_nets[p][0]) + 2 * value_of(port_nets[p][1]) + value_of(port_nets[p][2]);
        foreach (active[i])
          accesses[p][active[i]][state]++;
      end
    end
    for (int k = 0; k < words.size(); k++) begin
      changed = words[k] ^ previous[k];
      if (changed != 0) begin
        for (int b = 0; b < 64; b++) begin
          if (changed[b]) begin
            net = 64 * k + b;
            foreach (active[i]) begin
              toggles[net][active[i]]++;
              if (previous[k][b])
                high[net][active[i]] += sample - since[net];
            end
            since[net] = sample;
          end
        end
        previous[k] = words[k];
      end
    end
    foreach (active[i])
      samples[active[i]]++;
    sample++;
  endfunction

  function automatic void write_counts(input string path, input string names [Bins]);
    int          file;
    int unsigned none [$];
    set_bins(none);
    file = $fopen(path, "w");
    if (file == 0) begin
      $error("phase probe: cannot write %s", path);
      return;
    end
    for (int bin = 0; bin < Bins; bin++)
      $fdisplay(file, "bin %0d %s %0d", bin, names[bin] == "" ? "-" : names[bin], samples[bin]);
    foreach (port_nets[p]) begin
      for (int bin = 0; bin < Bins; bin++) begin
        $fwrite(file, "port %0d %0d", p, bin);
        for (int state = 0; state < 8; state++)
          $fwrite(file, " %0d", accesses[p][bin][state]);
        $fwrite(file, "\n");
      end
    end
    for (int n = 0; n < toggles.size(); n++) begin
      $fwrite(file, "%0d", n);
      for (int bin = 0; bin < Bins; bin++)
        $fwrite(file, " %0d %0d", toggles[n][bin], high[n][bin]);
      $fwrite(file, "\n");
    end
    $fclose(file);
  endfunction

endpackage

// every net is sampled 1 ns after each clk edge, when the zero-delay netlist has settled, so a
// sample holds the value of the half period that the edge starts. Both samples of a cycle go to
// the phase that the sequencer's state register holds after the cycle's rising edge.
module phase_probe (
  input wire       clk,
  input wire [2:0] state
);

  import phase_probe_pkg::*;

  localparam logic [2:0] Idle = 3'd0;
  localparam logic [2:0] Pass1 = 3'd1;
  localparam logic [2:0] Angular = 3'd2;
  localparam logic [2:0] Pass2 = 3'd3;
  localparam logic [2:0] Translation = 3'd4;
  localparam logic [2:0] Record = 3'd5;
  localparam string PhaseNames [Phases] = '{"pass1", "angular", "pass2", "translation", "idle"};

  string       counts_path;
  string       names [Bins];
  int unsigned skip = 1;
  int unsigned frames = 2;
  int unsigned frame = 0;
  int unsigned phase_cycles [Phases];
  real         window_from [Windows];
  real         window_to [Windows];
  logic [2:0]  last_state = Idle;
  int unsigned phase_bins [$];
  bit          complete = 0;

  initial begin
    string text;
    if (!$value$plusargs("phase_counts=%s", counts_path))
      $error("phase probe: no +phase_counts file");
    void'($value$plusargs("phase_skip=%d", skip));
    void'($value$plusargs("phase_frames=%d", frames));
    if (frames < 1 || frames > MaxFrames)
      $error("phase probe: %0d frames, from 1 to %0d can be averaged", frames, MaxFrames);
    for (int f = 0; f < MaxFrames; f++)
      for (int p = 0; p < Phases; p++)
        names[Phases * f + p] = f < frames ? $sformatf("%s_%0d", PhaseNames[p], skip + f + 1) : "";
    names[Union] = "frames";
    for (int w = 0; w < Windows; w++) begin
      window_from[w] = -1.0;
      window_to[w] = -1.0;
      if ($value$plusargs($sformatf("phase_window%0d=%%s", w), text)) begin
        int colon;
        colon = -1;
        for (int i = 0; i < text.len(); i++)
          if (text[i] == ":" && colon < 0)
            colon = i;
        if (colon <= 0) begin
          $error("phase probe: window %s is not NAME:FROM_NS:TO_NS", text);
        end else begin
          names[Union + 1 + w] = {"window_", text.substr(0, colon - 1)};
          if ($sscanf(text.substr(colon + 1, text.len() - 1), "%f:%f", window_from[w], window_to[w]) != 2)
            $error("phase probe: window %s is not NAME:FROM_NS:TO_NS", text);
        end
      end
    end
  end

  // window bins follow sign-off's rule: an event counts when FROM < t <= TO
  function automatic void add_windows(inout int unsigned targets [$], input real event_ns);
    for (int w = 0; w < Windows; w++)
      if (window_to[w] > 0.0 && event_ns > window_from[w] && event_ns <= window_to[w])
        targets.push_back(Union + 1 + w);
  endfunction

  function automatic int phase_of(input logic [2:0] value);
    case (value)
      Pass1: return 0;
      Angular: return 1;
      Pass2: return 2;
      Translation: return 3;
      Idle, Record: return 4;
      default: return -1;
    endcase
  endfunction

  always @(posedge clk) begin
    real         edge_ns;
    int          phase;
    int unsigned targets [$];
    edge_ns = $realtime / 1ns;
    #1ns;
    phase = phase_of(state);
    if (phase < 0 && !$isunknown(state))
      $error("phase probe: sequencer state %0d at %0.1f ns", state, edge_ns);
    if (state === Pass1 && last_state === Idle) begin
      frame++;
      $display("phase probe: frame %0d starts at %0.1f ns", frame, edge_ns);
      if (frame == skip + frames + 1)
        complete = 1;
    end
    last_state = state;
    phase_bins.delete();
    if (frame > skip && frame <= skip + frames && phase >= 0) begin
      phase_bins.push_back(Phases * (frame - skip - 1) + phase);
      phase_bins.push_back(Union);
      phase_cycles[phase]++;
    end
    targets = phase_bins;
    add_windows(targets, edge_ns);
    set_bins(targets);
    rising = 1;
    -> take;
  end

  always @(negedge clk) begin
    real         edge_ns;
    int unsigned targets [$];
    edge_ns = $realtime / 1ns;
    #1ns;
    targets = phase_bins;
    add_windows(targets, edge_ns);
    set_bins(targets);
    rising = 0;
    -> take;
  end

  final begin
    for (int p = 0; p < Phases; p++)
      $display("phase probe: %s %0d cycles", PhaseNames[p], phase_cycles[p]);
    if (!complete)
      $error("phase probe: the run ended before frame %0d started, so frames %0d to %0d are not whole", skip + frames + 1, skip + 1, skip + frames);
    write_counts(counts_path, names);
  end

endmodule
