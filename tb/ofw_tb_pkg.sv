// Bookkeeping of the top-level testbench

package ofw_tb_pkg;
  import ofw_model_pkg::*;

  typedef config_t config_list_t[$];

  class config_change;
    realtime earliest;
    realtime latest;
    config_t value;
    bit may_be_lost;

    function new(realtime earliest, realtime latest, config_t value);
      this.earliest = earliest;
      this.latest = latest;
      this.value = value;
      this.may_be_lost = 0;
    endfunction
  endclass

  // Configuration seen by the fabric over time, for the per-frame rule: a
  // change that lands at least one margin before a search start applies to
  // that frame, a later one may apply.
  class config_history;
    config_change changes[$];

    function void add(realtime earliest, realtime latest, config_t value);
      config_change change = new(earliest, latest, value);
      changes.push_back(change);
    endfunction

    // A fabric reset can abort a snapshot still on its way.
    function void mark_lost_after(realtime time_limit);
      foreach (changes[n])
        if (changes[n].latest >= time_limit) changes[n].may_be_lost = 1;
    endfunction

    function config_list_t options(realtime low, realtime high, realtime margin);
      config_t sure = reset_config();
      config_list_t maybe;
      config_list_t list;

      foreach (changes[n]) begin
        config_change change = changes[n];
        if (change.latest + margin <= low && !change.may_be_lost) begin
          sure = change.value;
          maybe.delete();
        end else if (change.earliest < high) begin
          maybe.push_back(change.value);
        end
      end

      list.push_back(sure);
      foreach (maybe[n]) begin
        bit known = 0;
        foreach (list[k])
          if (list[k] == maybe[n]) known = 1;
        if (!known) list.push_back(maybe[n]);
      end
      return list;
    endfunction
  endclass

  // A frame that the model says is searched
  class expected_frame;
    int number;
    ofw_frame_result raw;
    realtime last_beat;
    realtime first_vector;
    int seen;
    bit options_set;
    bit silent;
    config_t options[$];
    ofw_frame_result voted[$];
    bit alive[$];

    function new(int number, realtime last_beat);
      this.number = number;
      this.last_beat = last_beat;
      raw = new;
      seen = 0;
      options_set = 0;
      silent = 0;
    endfunction
  endclass

  typedef struct {
    realtime due;
    record_t record;
  } flight_t;

endpackage
