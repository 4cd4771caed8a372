typedef struct {
  logic [3:0]  ptype;
  logic        error;
  logic [31:0] field;
  logic [31:0] aux;
  logic [47:0] tick;
} expect_t;

logic        clk = 1'b0;
logic        reset = 1'b1;
logic [47:0] timestamp = '0;
logic [3:0]  role_even = '0, role_odd = '0;
logic [31:0] options = '0;
logic        packet_valid;
logic [3:0]  packet_type;
logic        packet_error;
logic [31:0] packet_field, packet_aux;
logic [47:0] packet_timestamp;

// copy of the serial lane's shared counter
logic [18:0] shared_count, shared_next;
logic        shared_clear, shared_step;
logic [1:0]  shared_load;

assign shared_next = shared_count + 19'd1;

always_ff @(posedge clk)
  if (shared_clear)
    shared_count <= 19'(shared_load);
  else if (shared_step)
    shared_count <= shared_next;

logic [3:0] wave[$];
logic [3:0] level = '0;
expect_t    expected[$];
int         failures = 0;
int         checked = 0;
int         worst_latency = 0;

always #5 clk = !clk;

function automatic void hold(int ticks);
  repeat (ticks) wave.push_back(level);
endfunction

function automatic void align_even();
  if (wave.size() % 2 != 0) wave.push_back(level);
endfunction

function automatic void expect_packet(logic [3:0] ptype, logic error, logic [31:0] field,
                                      logic [31:0] aux, int tick);
  expect_t e;
  e.ptype = ptype;
  e.error = error;
  e.field = field;
  e.aux   = aux;
  e.tick  = 48'(tick);
  expected.push_back(e);
endfunction

// runs the waveform from tick 0 after a reset and compares every packet in order
task automatic run_case(string name);
  int cycles;
  int failures_at_start;
  expect_t e;
  failures_at_start = failures;
  reset = 1'b1;
  role_even = wave[0];
  role_odd  = wave[0];
  repeat (3) @(posedge clk);
  #1 reset = 1'b0;
  cycles = (wave.size() + 1) / 2 + 24;
  for (int c = 0; c < cycles; c++) begin
    role_even = (2 * c < wave.size()) ? wave[2 * c] : level;
    role_odd  = (2 * c + 1 < wave.size()) ? wave[2 * c + 1] : level;
    timestamp = 48'(2 * c);
    @(posedge clk);
    #1;
    if (packet_valid) begin
      int latency;
      latency = c + 1 - int'(packet_timestamp / 2);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > 12) begin
        $display("FAIL %s: packet at tick %0d left the decoder %0d cycles later", name, packet_timestamp, latency);
        failures++;
      end
      if (expected.size() == 0) begin
        $display("FAIL %s: unexpected packet type %0d field %h aux %h tick %0d", name,
                 packet_type, packet_field, packet_aux, packet_timestamp);
        failures++;
      end else begin
        e = expected.pop_front();
        checked++;
        if (packet_type !== e.ptype || packet_error !== e.error || packet_field !== e.field ||
            packet_aux !== e.aux || packet_timestamp !== e.tick) begin
          $display("FAIL %s: got type %0d err %0d field %h aux %h tick %0d", name, packet_type,
                   packet_error, packet_field, packet_aux, packet_timestamp);
          $display("     %s: want type %0d err %0d field %h aux %h tick %0d", name, e.ptype, e.error,
                   e.field, e.aux, e.tick);
          failures++;
        end
      end
    end
  end
  while (expected.size() != 0) begin
    e = expected.pop_front();
    $display("FAIL %s: missing packet type %0d field %h tick %0d", name, e.ptype, e.field, e.tick);
    failures++;
  end
  $display("%s %s", failures == failures_at_start ? "pass" : "FAIL", name);
  wave.delete();
endtask

task automatic report_and_finish();
  $display("%0d packets checked, worst decoder latency %0d cycles", checked, worst_latency);
  if (failures != 0) begin
    $display("RESULT FAIL %0d", failures);
    $fatal(1);
  end
  $display("RESULT PASS");
  $finish;
endtask
