// Predictor reference model

package sf_pred_model_pkg;
  import sf_pkg::*;

  localparam int PRED_COUNTERS = 4096;
  localparam int PRED_EVENTS = 4;

  class sf_pred_model;

    bit [2:0] counter [PRED_COUNTERS];

    function new();
      reset();
    endfunction

    function void reset();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < PRED_COUNTERS; i++) begin
        counter[i] = COUNTER_INIT;
      end
    endfunction

    function bit [2:0] lookup(bit [11:0] sig);
      return counter[sig];
    endfunction

    // Step one counter by one event, saturating at 0 and 7
    function bit [2:0] step(bit [2:0] value, bit up);
      bit [2:0] result;
      result = value;
      if (up && value != 3'd7) begin
        result = value + 3'd1;
      end
      if (!up && value != 3'd0) begin
        result = value - 3'd1;
      end
      return result;
    endfunction

    // Apply one cycle's events in port order
    function void train(bit valid [PRED_EVENTS], bit [11:0] sig [PRED_EVENTS], bit up [PRED_EVENTS]);
      for (int i = 0; i < PRED_EVENTS; i++) begin
        if (valid[i]) begin
          counter[sig[i]] = step(counter[sig[i]], up[i]);
        end
      end
    endfunction

  endclass

endpackage
