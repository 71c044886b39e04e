// Slice testbench case files

  // Directed cases kept as text, run in this order; the first one writes the
  // way-disable mask that the protocol model's cases rely on
  string case_files [$] = '{
    "tests/cases/slice_murphi_bi_after_response.txt",
    "tests/cases/slice_murphi_evict_legal.txt",
    "tests/cases/slice_murphi_grant_by_presence.txt",
    "tests/cases/slice_murphi_line_on_one_port.txt",
    "tests/cases/slice_murphi_victim_until_credit.txt",
    "tests/cases/slice_murphi_history_window.txt",
    "tests/cases/slice_murphi_write_due.txt",
    "tests/cases/slice_murphi_write_queue_two_entries.txt",
    "tests/cases/slice_case2_victim_in_transit.txt",
    "tests/cases/slice_case3_bi_after_grant.txt",
    "tests/cases/slice_case4_eight_sharers.txt"
  };

  function automatic bit [3:0] opcode_named(string name, output bit known);
    known = 1'b1;
    case (name)
      "read_shared": return OP_READ_SHARED;
      "read_unique": return OP_READ_UNIQUE;
      "evict": return OP_EVICT;
      "query": return OP_QUERY;
      "invalidate": return OP_INVALIDATE;
      default: begin
        known = 1'b0;
        return OP_QUERY;
      end
    endcase
  endfunction

  // Run one case file; sets, tags, registers and data are hexadecimal
  task automatic run_case_file(string path);
    int        fd;
    int        line_number;
    int        fields;
    string     text;
    string     command;
    string     name;
    int        port;
    int        core;
    int        bank;
    int        count;
    bit [7:0]  set;
    bit [29:0] tag;
    bit [31:0] data;
    bit [3:0]  opcode;
    bit        known;
    bit [45:0] line;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return;
    end
    $display("[%s] cycle %0d: case file %s", test_name, cycle, path);
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      line_number++;
      command = "";
      fields = $sscanf(text, "%s", command);
      if (fields < 1 || command.len() == 0 || command.substr(0, 0) == "#") begin
        continue;
      end
      case (command)
        "request": begin
          fields = $sscanf(text, "%s %d %s %d %d %h %h", command, port, name, core, bank, set, tag);
          opcode = opcode_named(name, known);
          if (fields != 7 || !known || port > 1 || core > 127 || bank >= BANKS) begin
            fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
            continue;
          end
          line = make_line(bank, set, tag);
          if (opcode == OP_EVICT && !may_evict(line, core)) begin
            fail($sformatf("%s line %0d: core %0d may not send an eviction notice for %h", path, line_number, core,
                           line));
            continue;
          end
          send(port, opcode, line, core);
        end
        "fill", "touch": begin
          fields = $sscanf(text, "%s %d %d %d %h %h", command, port, core, bank, set, tag);
          if (fields != 6 || port > 1 || core > 127 || bank >= BANKS) begin
            fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
            continue;
          end
          for (int w = 0; w < WAYS; w++) begin
            send(port, OP_READ_SHARED, make_line(bank, set, tag + 30'(w)), core);
          end
        end
        "drop": begin
          fields = $sscanf(text, "%s %d %d %h %h", command, core, bank, set, tag);
          line = make_line(bank, set, tag);
          if (fields != 5 || core > 127 || bank >= BANKS || !may_drop(line, core)) begin
            fail($sformatf("%s line %0d: cannot drop as '%s'", path, line_number, text));
            continue;
          end
          drop_core(line, core);
        end
        "config", "read": begin
          data = '0;
          fields = $sscanf(text, "%s %h %h", command, set, data);
          if (fields < 2) begin
            fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
            continue;
          end
          if (command == "config") begin
            config_write(set, data);
          end else begin
            config_read(set);
          end
        end
        "wait": begin
          fields = $sscanf(text, "%s %d", command, count);
          wait_cycles(count);
        end
        "wait_answers": begin
          wait_answers();
        end
        "wait_idle": begin
          wait_idle();
        end
        "rsp_ready": begin
          fields = $sscanf(text, "%s %d %d", command, port, count);
          if (fields != 3 || port > 1) begin
            fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
            continue;
          end
          rsp_ready_pct[port] = count;
        end
        "credits": begin
          fields = $sscanf(text, "%s %s", command, name);
          if (name == "hold") begin
            credit_hold = 1'b1;
          end else if (name == "run") begin
            credit_hold = 1'b0;
            last_response_cycle = cycle;
          end else begin
            fail($sformatf("%s line %0d: cannot read '%s'", path, line_number, text));
          end
        end
        default: begin
          fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, command));
        end
      endcase
    end
    $fclose(fd);
    wait_idle();
  endtask

  task automatic run_case_files();
    foreach (case_files[i]) begin
      run_case_file(case_files[i]);
    end
  endtask
