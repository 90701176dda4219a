package vlu_model_pkg;

  localparam longint unsigned ADDRESS_MASK = 64'h0000_FFFF_FFFF_FFFF;
  localparam int ROW_BYTES = 64;

  localparam int REPORT_DONE = 0;
  localparam int REPORT_FAULT = 1;
  localparam int REPORT_TRIM = 2;

  localparam int CAUSE_PAGE = 0;
  localparam int CAUSE_ACCESS = 1;
  localparam int CAUSE_MISALIGNED = 2;

  localparam int LOAD_WAITING = 0;
  localparam int LOAD_LIVE = 1;
  localparam int LOAD_DONE = 2;
  localparam int LOAD_RETIRED = 3;
  localparam int LOAD_DROPPED = 4;

  typedef logic [255:0] beat_queue_t[$];

  // MEMORY IMAGE

  function automatic logic [7:0] memory_byte(longint unsigned address);
    longint unsigned mixed;
    mixed = (address & ADDRESS_MASK) * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 31);
    return mixed[15:8] ^ mixed[47:40];
  endfunction

  function automatic logic [511:0] memory_line(longint unsigned line_address);
    logic [511:0] line;
    for (int j = 0; j < ROW_BYTES; j++) begin
      line[8*j +: 8] = memory_byte((line_address << 6) + longint'(j));
    end
    return line;
  endfunction

  // PAGE TABLE

  class vlu_page_table;
    int unsigned fault_cause[longint unsigned];
    bit device[longint unsigned];
    bit faulting_device[longint unsigned];

    function void clear();
      fault_cause.delete();
      device.delete();
      faulting_device.delete();
    endfunction

    function void set_fault(longint unsigned vpn, int unsigned cause);
      fault_cause[vpn] = cause;
    endfunction

    function void set_device(longint unsigned vpn);
      device[vpn] = 1'b1;
    endfunction

    // A faulting page whose response still carries xlat_device, which DEVICE_PAGES must not count
    function void set_faulting_device(longint unsigned vpn, int unsigned cause);
      fault_cause[vpn] = cause;
      faulting_device[vpn] = 1'b1;
    endfunction

    function bit is_fault(longint unsigned vpn);
      return fault_cause.exists(vpn);
    endfunction

    function int unsigned cause_of(longint unsigned vpn);
      return fault_cause.exists(vpn) ? fault_cause[vpn] : 0;
    endfunction

    // A faulting page is answered as not device to keep DEVICE_PAGES unambiguous.
    function bit is_device(longint unsigned vpn);
      return device.exists(vpn) && !fault_cause.exists(vpn);
    endfunction

    function bit answers_device(longint unsigned vpn);
      return is_device(vpn) || faulting_device.exists(vpn);
    endfunction
  endclass

  // LOAD

  class vlu_load;

    // Micro-op fields as driven, including the ones the kind does not take
    int unsigned kind;
    bit fof;
    bit masked;
    int unsigned width_code;
    int unsigned index_code;
    longint unsigned base;
    longint unsigned stride;
    int unsigned vl;
    int unsigned vd;
    int unsigned tag;
    longint unsigned index_value[];
    logic [1023:0] v0;
    longint unsigned junk;

    // Expected behaviour
    longint unsigned address[];
    bit active[];
    int fault_element;
    int unsigned fault_cause;
    int report_kind[$];
    int report_element[$];
    int report_cause[$];
    longint unsigned pages[$];
    longint unsigned run_line[$];
    int run_lines[$];
    int run_translations;

    // Bench state
    int serial;
    string label;
    int state;
    int reports_taken;
    int reports_checked;
    int last_element;
    int done_cycle;
    int drop_cycle;
    int oldest_cycle;
    int replays;
    bit flush_on_fault;
    bit requests_checked;
    int fault_runs;
    int device_first;
    int device_reads[longint unsigned];

    function new();
      kind = 0;
      fof = 1'b0;
      masked = 1'b0;
      width_code = 0;
      index_code = 0;
      base = 0;
      stride = 0;
      vl = 0;
      vd = 0;
      tag = 0;
      v0 = '1;
      junk = 64'h5EED_0000_0000_0001;
      fault_element = -1;
      fault_cause = 0;
      serial = 0;
      label = "";
      state = LOAD_WAITING;
      reports_taken = 0;
      reports_checked = 0;
      last_element = -1;
      done_cycle = -1;
      drop_cycle = -1;
      oldest_cycle = -1;
      replays = 0;
      flush_on_fault = 1'b0;
      requests_checked = 1'b0;
      run_translations = 0;
      fault_runs = 0;
      device_first = -1;
    endfunction

    function int unsigned width_bytes();
      return 1 << width_code;
    endfunction

    function int unsigned index_bytes();
      return 1 << index_code;
    endfunction

    // The stream carries only the index width, so wider values are cut as the unit sees them.
    function longint unsigned index_mask();
      return index_code == 3 ? 64'hFFFF_FFFF_FFFF_FFFF : (64'd1 << (8 * index_bytes())) - 1;
    endfunction

    function int unsigned effective_kind();
      return kind == 3 ? 0 : kind;
    endfunction

    function bit fault_only_first();
      return fof && effective_kind() == 0;
    endfunction

    function int unsigned first_row();
      return 2 * vd;
    endfunction

    function int unsigned row_count();
      return (vl * width_bytes() + ROW_BYTES - 1) / ROW_BYTES;
    endfunction

    function bit rows_overlap(vlu_load other);
      if (row_count() == 0 || other.row_count() == 0) begin
        return 1'b0;
      end
      return first_row() < other.first_row() + other.row_count() &&
             other.first_row() < first_row() + row_count();
    endfunction

    function vlu_load copy();
      vlu_load twin = new();
      twin.kind = kind;
      twin.fof = fof;
      twin.masked = masked;
      twin.width_code = width_code;
      twin.index_code = index_code;
      twin.base = base;
      twin.stride = stride;
      twin.vl = vl;
      twin.vd = vd;
      twin.index_value = index_value;
      twin.v0 = v0;
      twin.junk = junk;
      twin.label = label;
      twin.replays = replays + 1;
      twin.requests_checked = requests_checked;
      return twin;
    endfunction

    function string describe();
      string kind_name;
      case (effective_kind())
        0: begin
          kind_name = "unit-stride";
          if (fault_only_first()) begin
            kind_name = "unit-stride fof";
          end
        end
        1: kind_name = $sformatf("strided %0d", longint'(stride << 16) >>> 16);
        default: kind_name = $sformatf("indexed i%0d", 8 * index_bytes());
      endcase
      if (masked) begin
        kind_name = {kind_name, " masked"};
      end
      return $sformatf("load %0d '%s' (tag %0d, %s, e%0d, vl %0d, base 0x%012h, vd %0d)",
                       serial, label, tag, kind_name, 8 * width_bytes(), vl, base, vd);
    endfunction

    // EXPECTED ADDRESSES, FAULT AND REPORTS

    function void evaluate(vlu_page_table page_table);
      int unsigned w;
      longint unsigned vpn;
      bit seen[longint unsigned];

      w = width_bytes();
      address = new[vl];
      active = new[vl];
      fault_element = -1;
      fault_cause = 0;
      pages.delete();
      report_kind.delete();
      report_element.delete();
      report_cause.delete();

      for (int k = 0; k < int'(vl); k++) begin
        case (effective_kind())
          0: address[k] = (base + longint'(k) * longint'(w)) & ADDRESS_MASK;
          1: address[k] = (base + longint'(k) * stride) & ADDRESS_MASK;
          default: address[k] = (base + (index_value[k] & index_mask())) & ADDRESS_MASK;
        endcase
        active[k] = !masked || v0[k];
        if (!active[k]) begin
          continue;
        end

        // A misaligned element is never translated, so its page does not count as touched.
        vpn = address[k] >> 12;
        if (address[k] % longint'(w) != 0) begin
          if (fault_element < 0) begin
            fault_element = k;
            fault_cause = CAUSE_MISALIGNED;
          end
          continue;
        end
        if (!seen.exists(vpn)) begin
          seen[vpn] = 1'b1;
          pages.push_back(vpn);
        end
        if (fault_element < 0 && page_table.is_fault(vpn)) begin
          fault_element = k;
          fault_cause = page_table.cause_of(vpn);
        end
      end

      if (fault_element < 0) begin
        report_kind.push_back(REPORT_DONE);
        report_element.push_back(0);
        report_cause.push_back(0);
      end else if (fault_only_first() && fault_element > 0) begin
        report_kind.push_back(REPORT_TRIM);
        report_element.push_back(fault_element);
        report_cause.push_back(0);
        report_kind.push_back(REPORT_DONE);
        report_element.push_back(0);
        report_cause.push_back(0);
      end else begin
        report_kind.push_back(REPORT_FAULT);
        report_element.push_back(fault_element);
        report_cause.push_back(int'(fault_cause));
      end
    endfunction

    // RUNS, BURSTS AND TRANSLATION REQUESTS

    function bit misaligned(int k);
      return address[k] % longint'(width_bytes()) != 0;
    endfunction

    function bit through_runs();
      longint signed_stride;
      signed_stride = longint'(stride << 16) >>> 16;
      return effective_kind() == 0 || (effective_kind() == 1 && signed_stride >= 0 && signed_stride <= 64);
    endfunction

    // Whether element n continues the run whose last element so far is a
    function bit joins(int a, int n);
      if ((address[n] >> 12) != (address[a] >> 12) || misaligned(n)) begin
        return 1'b0;
      end
      if (effective_kind() == 2) begin
        return active[n] && address[n] == ((address[a] + longint'(width_bytes())) & ADDRESS_MASK);
      end
      return through_runs();
    endfunction

    // Bursts in issue order and the number of translation requests, for a load without a fault.
    // Read as: a run becomes one burst from its first element's line to its last element's line,
    // and every run whose page differs from the previous run's page asks for one translation.
    function void evaluate_runs();
      int last;
      bit have_page;
      longint unsigned page;
      longint unsigned previous_page;

      run_line.delete();
      run_lines.delete();
      run_translations = 0;
      have_page = 1'b0;
      previous_page = 0;
      for (int k = 0; k < int'(vl); k = last + 1) begin
        last = k;
        if (!active[k] || misaligned(k)) begin
          continue;
        end
        while (last + 1 < int'(vl) && joins(last, last + 1)) begin
          last++;
        end
        page = address[k] >> 12;
        if (!have_page || page != previous_page) begin
          run_translations++;
        end
        have_page = 1'b1;
        previous_page = page;
        run_line.push_back(address[k] >> 6);
        run_lines.push_back(int'((address[last] >> 6) - (address[k] >> 6)) + 1);
      end
    endfunction

    // Fault-ring entries that the load may write, at most. Every active misaligned element is a
    // fault run of its own, except on the direct path, and a fault-only-first load ends at its first.
    function int count_fault_runs(vlu_page_table page_table);
      int count;
      int last;

      count = 0;
      for (int k = 0; k < int'(vl); k = last + 1) begin
        last = k;
        if (!active[k]) begin
          continue;
        end
        if (misaligned(k)) begin
          count++;
          if (effective_kind() == 0 && !masked) begin
            break;
          end
          continue;
        end
        while (last + 1 < int'(vl) && joins(last, last + 1)) begin
          last++;
        end
        if (page_table.is_fault(address[k] >> 12)) begin
          count++;
        end
      end
      if (fault_only_first() && count > 1) begin
        count = 1;
      end
      return count;
    endfunction

    // Runs of the load whose lines include the given line
    function int runs_holding(longint unsigned line_address);
      int count;
      int last;

      count = 0;
      for (int k = 0; k < int'(vl); k = last + 1) begin
        last = k;
        if (!active[k] || misaligned(k)) begin
          continue;
        end
        while (last + 1 < int'(vl) && joins(last, last + 1)) begin
          last++;
        end
        if (line_address >= (address[k] >> 6) && line_address <= (address[last] >> 6)) begin
          count++;
        end
      end
      return count;
    endfunction

    // Elements below this limit must all be written before the load's last report.
    function int written_limit();
      return fault_element < 0 ? int'(vl) : fault_element;
    endfunction

    function int active_count();
      int count = 0;
      for (int k = 0; k < int'(vl); k++) begin
        if (active[k]) begin
          count++;
        end
      end
      return count;
    endfunction

    // INDEX AND V0 STREAM

    function beat_queue_t stream_beats();
      beat_queue_t beats;
      logic [255:0] beat;
      int unsigned group_bytes;
      int unsigned position;
      longint unsigned filler;

      if (effective_kind() == 2) begin
        group_bytes = vl * index_bytes();
        filler = junk;
        for (int unsigned b = 0; b < (group_bytes + 31) / 32; b++) begin
          for (int unsigned i = 0; i < 32; i++) begin
            position = 32 * b + i;
            if (position < group_bytes) begin
              beat[8*i +: 8] = 8'(index_value[position / index_bytes()] >> (8 * (position % index_bytes())));
            end else begin
              filler = filler * 64'd6364136223846793005 + 64'd1442695040888963407;
              beat[8*i +: 8] = filler[63:56];
            end
          end
          beats.push_back(beat);
        end
      end
      if (masked) begin
        for (int m = 0; m < 4; m++) begin
          beats.push_back(v0[256*m +: 256]);
        end
      end
      return beats;
    endfunction

    // REGISTER-FILE BYTES

    // Returns an empty string when the written byte is one the load may write with that value.
    function string write_rule(int row, int byte_index, logic [7:0] value);
      int w;
      int offset;
      int k;
      int b;
      logic [7:0] expected;

      w = int'(width_bytes());
      offset = (row - int'(first_row())) * ROW_BYTES + byte_index;
      if (row < int'(first_row()) || offset >= int'(vl) * w) begin
        return $sformatf("row %0d byte %0d holds no element of the load", row, byte_index);
      end
      k = offset / w;
      b = offset % w;
      if (!active[k]) begin
        return $sformatf("row %0d byte %0d belongs to inactive element %0d", row, byte_index, k);
      end
      expected = memory_byte(address[k] + longint'(b));
      if (value !== expected) begin
        return $sformatf("element %0d byte %0d (address 0x%012h): expected %02h, got %02h",
                         k, b, address[k] + longint'(b), expected, value);
      end
      return "";
    endfunction

    function int element_of(int row, int byte_index);
      return ((row - int'(first_row())) * ROW_BYTES + byte_index) / int'(width_bytes());
    endfunction

    function int row_of(int k);
      return int'(first_row()) + (k * int'(width_bytes())) / ROW_BYTES;
    endfunction

    function int byte_of(int k);
      return (k * int'(width_bytes())) % ROW_BYTES;
    endfunction

  endclass

endpackage
