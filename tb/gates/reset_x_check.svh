// Unknown output checks after reset

typedef enum {IN_RESET, INITIALIZING, RUNNING} phase_t;

phase_t phase = IN_RESET;
bit checking = 1'b0;
int cycle = 0;
int sequence_errors = 0;
int checked [string];
int unknown [string];
int held_wrong [string];
string first_note [string];

function automatic void enter(string name);
  if (!checked.exists(name)) begin
    checked[name] = 0;
    unknown[name] = 0;
    held_wrong[name] = 0;
  end
endfunction

// Check a control or status output in each sampled cycle
function automatic void control(string name, logic [63:0] value, bit held_low);
  enter(name);
  checked[name]++;
  if ($isunknown(value)) begin
    unknown[name]++;
    if (!first_note.exists(name)) begin
      first_note[name] = $sformatf("unknown in cycle %0d (%s)", cycle, phase.name());
    end
  end else if (held_low && value != 0) begin
    held_wrong[name]++;
    if (!first_note.exists(name)) begin
      first_note[name] = $sformatf("high in cycle %0d (%s)", cycle, phase.name());
    end
  end
endfunction

// Check a data output in the cycles in which its valid is high
function automatic void qualified(string name, logic [63:0] value, logic valid);
  enter(name);
  if (valid === 1'b1) begin
    control(name, value, 1'b0);
  end
endfunction

function automatic void sequence_error(string text);
  sequence_errors++;
  $display("ERROR: %s in cycle %0d", text, cycle);
endfunction

// Print one line for each output and the verdict
function automatic void report(string not_checked);
  int failures;

  failures = sequence_errors;
  foreach (checked[name]) begin
    bit failed;

    string note;

    failed = unknown[name] > 0 || held_wrong[name] > 0;
    failures += failed;
    note = first_note.exists(name) ? {" (first ", first_note[name], ")"} : "";
    if (checked[name] == 0) begin
      note = " (never valid in this run)";
    end
    $display("RESETX OUTPUT %s checked=%0d unknown=%0d held_wrong=%0d%s result=%s", name, checked[name],
             unknown[name], held_wrong[name], note, failed ? "FAIL" : "PASS");
  end
  $display("not checked: %s", not_checked);
  if (failures == 0) begin
    $display("RESETX PASS");
  end else begin
    $display("%0d failures", failures);
    $display("RESETX FAIL");
  end
endfunction
