`timescale 1ns/1ps
// Reference model and scoreboard of the kulan_ddrc testbench
package reference_model_pkg;
  import kulan_tb_pkg::*;

  localparam int MATURE_CYCLES = 40;
  localparam int READ_RETURN_LIMIT = 11;
  localparam int LOADED_PENDING = 4;
  localparam int READ_SLOTS = 4;

  typedef struct packed {
    line_key_t  key;
    bit [1:0]   core;
    bit [255:0] data;
    longint     accepted_cycle;
  } shared_write_t;

  typedef struct packed {
    bit         valid;
    line_key_t  key;
    bit [255:0] own_data;
    longint     accepted_cycle;
  } outstanding_t;

  // A write is line-ready once its last data word is taken, a read from its acceptance
  typedef struct packed {
    bit         write;
    line_key_t  key;
    bit [255:0] data;
    longint     accepted_cycle;
    longint     ready_cycle;
    int         serial;
  } order_entry_t;

  typedef struct packed {
    line_key_t  key;
    bit         known;
    bit [255:0] data;
  } write_expect_t;

  typedef struct packed {
    line_key_t  key;
    bit         injected;
    injection_t inject;
    longint     last_edge_ps;
  } read_burst_t;

  class reference_model;

    // Reference memory: each core's last write per line, and every write to a shared line
    bit [255:0] last_write [bit [24:0]];
    shared_write_t shared_writes [$];
    shared_write_t shared_unissued [$];

    // Reads waiting for their line, by core and ID
    outstanding_t outstanding [CORES*IDS];

    // Requests of one core and rank not yet seen on the bus, in acceptance order
    order_entry_t order_list [CORES*RANKS][$];

    write_expect_t write_expect [$];
    read_burst_t read_bursts [$];

    // Load and service tracking
    longint rank_accepts [RANKS][$];
    int rank_mature [RANKS];
    int rank_issued [RANKS];
    longint core_accepts [CORES][$];
    int core_mature [CORES];
    int core_issued [CORES];

    bit measure_enable;
    longint last_slot_tck = -1;
    bit last_loaded;
    longint interval_sum;
    int interval_count;
    int interval_max;
    int interval_long;
    int interval_long_refresh;
    longint last_refresh_tck = -1;
    real load_start_ns = -1.0;
    real load_end_ns;

    int rank_window_bound;
    int rank_wait [RANKS];
    int core_wait_bound;
    bit [CORES-1:0] core_wait_mask;
    int core_wait [CORES];
    int core_wait_max [CORES];

    // Bursts of one rank while the oldest request of a watched core to that rank waits
    int oldest_wait_bound;
    int oldest_wait_core;
    int oldest_wait_rank;
    int oldest_wait;
    int oldest_wait_max;

    // Bursts of its rank that the oldest request of each core and rank lets pass while it is
    // line-ready, and the core cycles without a burst of that rank meanwhile
    int head_wait_bound;
    int head_wait [CORES*RANKS];
    int head_wait_max;
    bit head_idle_reported [CORES*RANKS];
    longint rank_burst_cycle [RANKS];

    // Read lines of each core and rank that were read on the bus and not yet taken by the port
    int lines_held [CORES*RANKS];
    longint slot_free_cycle [CORES*RANKS];

    // Writes of each core waiting for their data, as order list and serial (list -1 for a shared line)
    int data_waiting_list [CORES][$];
    int data_waiting_serial [CORES][$];
    int next_serial;

    int read_return_max = -1;
    int read_return_count;

    int expect_corrected;
    int expect_uncorrected;
    int expect_strobe;
    bit [31:0] expect_ecc_address;

    int deepest_read;
    int deepest_write;
    int lines_checked;
    int writes_checked;
    int bursts_seen;

    function int mature_pending_rank(int rank);
      while (rank_accepts[rank].size() != 0 && rank_accepts[rank][0] + MATURE_CYCLES <= core_cycle) begin
        void'(rank_accepts[rank].pop_front());
        rank_mature[rank]++;
      end
      return (rank_mature[rank] > rank_issued[rank]) ? rank_mature[rank] - rank_issued[rank] : 0;
    endfunction

    function int mature_pending_core(int core);
      while (core_accepts[core].size() != 0 && core_accepts[core][0] + MATURE_CYCLES <= core_cycle) begin
        void'(core_accepts[core].pop_front());
        core_mature[core]++;
      end
      return (core_mature[core] > core_issued[core]) ? core_mature[core] - core_issued[core] : 0;
    endfunction

    function void count_accept(line_key_t key, int core);
      rank_accepts[key.rank].push_back(core_cycle);
      if (!is_shared(key))
        core_accepts[core].push_back(core_cycle);
    endfunction

    // Port events
    function void write_accepted(int core, bit [31:0] address, bit [255:0] data);
      line_key_t key;
      order_entry_t entry;
      shared_write_t record;
      key = key_of(address);
      last_write[{2'(core), key}] = data;
      if (is_shared(key)) begin
        record.key = key;
        record.core = 2'(core);
        record.data = data;
        record.accepted_cycle = core_cycle;
        shared_writes.push_back(record);
        shared_unissued.push_back(record);
      end else begin
        if (owner_of(key) != core)
          fail("stimulus", $sformatf("core %0d wrote a private line of core %0d", core, owner_of(key)));
        entry.write = 1'b1;
        entry.key = key;
        entry.data = data;
        entry.accepted_cycle = core_cycle;
        entry.ready_cycle = -1;
        entry.serial = next_serial;
        order_list[core*RANKS + key.rank].push_back(entry);
        if (order_list[core*RANKS + key.rank].size() > deepest_write)
          deepest_write = order_list[core*RANKS + key.rank].size();
      end
      data_waiting_list[core].push_back(is_shared(key) ? -1 : core*RANKS + key.rank);
      data_waiting_serial[core].push_back(next_serial);
      next_serial++;
      count_accept(key, core);
    endfunction

    function void read_accepted(int core, bit [3:0] id, bit [31:0] address);
      line_key_t key;
      order_entry_t entry;
      int index;
      key = key_of(address);
      index = core*IDS + id;
      if (outstanding[index].valid)
        fail("same ID", $sformatf("core %0d reused read ID %0d before its last word was taken", core, id));
      outstanding[index].valid = 1'b1;
      outstanding[index].key = key;
      outstanding[index].accepted_cycle = core_cycle;
      if (last_write.exists({2'(core), key}))
        outstanding[index].own_data = last_write[{2'(core), key}];
      else
        outstanding[index].own_data = line_content::initial_line(key);
      if (!is_shared(key)) begin
        entry.write = 1'b0;
        entry.key = key;
        entry.data = '0;
        entry.accepted_cycle = core_cycle;
        entry.ready_cycle = core_cycle;
        entry.serial = next_serial++;
        order_list[core*RANKS + key.rank].push_back(entry);
        if (order_list[core*RANKS + key.rank].size() - 1 > deepest_read)
          deepest_read = order_list[core*RANKS + key.rank].size() - 1;
      end
      count_accept(key, core);
    endfunction

    // The port took the last data word of the core's oldest write still waiting for data
    function void write_data_taken(int core);
      int list;
      int serial;
      if (data_waiting_list[core].size() == 0)
        return;
      list = data_waiting_list[core].pop_front();
      serial = data_waiting_serial[core].pop_front();
      if (list < 0)
        return;
      foreach (order_list[list][i])
        if (order_list[list][i].serial == serial)
          order_list[list][i].ready_cycle = core_cycle;
    endfunction

    function bit id_outstanding(int core, int id);
      return outstanding[core*IDS + id].valid;
    endfunction

    function int reads_outstanding(int core);
      int count;
      count = 0;
      for (int id = 0; id < IDS; id++)
        count += outstanding[core*IDS + id].valid;
      return count;
    endfunction

    // Cycle from which the oldest request of a core and rank counts as line-ready in the
    // scheduler, or -1. A freed read slot also needs time to reach it.
    function longint head_ready_cycle(int list);
      order_entry_t head;
      longint since;
      if (order_list[list].size() == 0)
        return -1;
      head = order_list[list][0];
      if (head.ready_cycle < 0)
        return -1;
      since = head.ready_cycle;
      if (!head.write) begin
        if (lines_held[list] >= READ_SLOTS)
          return -1;
        if (slot_free_cycle[list] > since)
          since = slot_free_cycle[list];
      end
      return since + MATURE_CYCLES;
    endfunction

    function bit head_ready(int list);
      longint since;
      since = head_ready_cycle(list);
      return since >= 0 && since <= core_cycle;
    endfunction

    function void init_finished();
      for (int r = 0; r < RANKS; r++)
        rank_burst_cycle[r] = core_cycle;
    endfunction

    // A line-ready oldest request must not see its rank idle for as long as its bound of bursts takes
    function void check_idle_heads();
      longint since;
      if (head_wait_bound == 0)
        return;
      for (int list = 0; list < CORES*RANKS; list++) begin
        if (head_idle_reported[list] || !head_ready(list))
          continue;
        since = head_ready_cycle(list);
        if (rank_burst_cycle[list % RANKS] > since)
          since = rank_burst_cycle[list % RANKS];
        if (core_cycle - since > 20*head_wait_bound) begin
          fail("fairness", $sformatf("core %0d request to %s line-ready as its oldest with no burst of rank %0d for %0d core cycles",
               list / RANKS, key_text(order_list[list][0].key), list % RANKS, 20*head_wait_bound));
          head_idle_reported[list] = 1'b1;
        end
      end
    endfunction

    // Bus events from the DRAM model
    function void burst_issued(line_key_t key, bit write, longint slot_tck);
      int core;
      int list;
      int found;
      int head_issued;
      bit loaded;
      bit oldest_issued;
      bursts_seen++;
      oldest_issued = 1'b0;
      head_issued = -1;
      core = is_shared(key) ? -1 : owner_of(key);

      // Acceptance order per core and rank
      if (core >= 0) begin
        list = core*RANKS + key.rank;
        if (!write)
          lines_held[list]++;
        found = -1;
        for (int i = 0; i < order_list[list].size(); i++) begin
          if (order_list[list][i].key == key && order_list[list][i].write == write) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          fail("order", $sformatf("%s of %s with no such request waiting from core %0d",
               write ? "WRITE" : "READ", key_text(key), core));
        end else begin
          for (int i = 0; i < found; i++) begin
            if (order_list[list][i].write != write)
              fail("order", $sformatf("core %0d %s of %s passed an older %s of %s",
                   core, write ? "write" : "read", key_text(key),
                   order_list[list][i].write ? "write" : "read", key_text(order_list[list][i].key)));
            else if (order_list[list][i].key.bank == key.bank)
              fail("order", $sformatf("core %0d %s of %s passed an older one to the same bank (%s)",
                   core, write ? "write" : "read", key_text(key), key_text(order_list[list][i].key)));
          end
          if (write)
            write_expect.push_back('{key: key, known: 1'b1, data: order_list[list][found].data});
          oldest_issued = found == 0 && core == oldest_wait_core && key.rank == oldest_wait_rank;
          if (found == 0)
            head_issued = list;
          order_list[list].delete(found);
        end
      end else if (write) begin
        write_expect.push_back('{key: key, known: 1'b0, data: '0});
      end

      // Throughput over the loaded window
      loaded = measure_enable;
      for (int r = 0; r < RANKS; r++)
        if (mature_pending_rank(r) < LOADED_PENDING)
          loaded = 1'b0;
      if (loaded && last_loaded && last_slot_tck >= 0) begin
        interval_sum += 4*(slot_tck - last_slot_tck);
        interval_count++;
        if (4*(slot_tck - last_slot_tck) > interval_max)
          interval_max = 4*int'(slot_tck - last_slot_tck);
        if (slot_tck - last_slot_tck > 5) begin
          interval_long++;
          if (last_refresh_tck >= last_slot_tck - 4)
            interval_long_refresh++;
        end
        if (load_start_ns < 0.0)
          load_start_ns = $realtime;
        load_end_ns = $realtime;
      end
      last_slot_tck = slot_tck;
      last_loaded = loaded;

      // Service bounds, reported once per wait
      for (int r = 0; r < RANKS; r++) begin
        if (r == key.rank || mature_pending_rank(r) == 0)
          rank_wait[r] = 0;
        else
          rank_wait[r]++;
        if (rank_window_bound > 0 && rank_wait[r] == rank_window_bound)
          fail("fairness", $sformatf("rank %0d had waiting requests and got no burst in %0d consecutive bursts",
               r, rank_window_bound));
      end
      for (int c = 0; c < CORES; c++) begin
        if (c == core && core_wait_bound > 0 && core_wait[c] >= core_wait_bound)
          note($sformatf("core %0d served after %0d bursts of other cores", c, core_wait[c]));
        if (c == core || mature_pending_core(c) == 0)
          core_wait[c] = 0;
        else
          core_wait[c]++;
        if (core_wait[c] > core_wait_max[c])
          core_wait_max[c] = core_wait[c];
        if (core_wait_bound > 0 && core_wait_mask[c] && core_wait[c] == core_wait_bound)
          fail("fairness", $sformatf("core %0d had waiting requests and got no burst in %0d consecutive bursts",
               c, core_wait_bound));
      end

      // Oldest request of the watched core and rank, counted once it has had time to reach its queue
      if (oldest_wait_bound > 0 && key.rank == oldest_wait_rank) begin
        list = oldest_wait_core*RANKS + oldest_wait_rank;
        if (oldest_issued) begin
          oldest_wait = 0;
        end else if (order_list[list].size() != 0 && order_list[list][0].accepted_cycle + MATURE_CYCLES <= core_cycle) begin
          oldest_wait++;
          if (oldest_wait > oldest_wait_max)
            oldest_wait_max = oldest_wait;
          if (oldest_wait == oldest_wait_bound)
            fail("fairness", $sformatf("core %0d request to %s waited %0d bursts of rank %0d as its oldest request",
                 oldest_wait_core, key_text(order_list[list][0].key), oldest_wait_bound, oldest_wait_rank));
        end
      end

      // Oldest request of every core on this rank
      if (head_wait_bound > 0) begin
        for (int c = 0; c < CORES; c++) begin
          list = c*RANKS + key.rank;
          if (list == head_issued) begin
            head_wait[list] = 0;
            head_idle_reported[list] = 1'b0;
          end else if (head_ready(list)) begin
            head_wait[list]++;
            if (head_wait[list] > head_wait_max)
              head_wait_max = head_wait[list];
            if (head_wait[list] == head_wait_bound)
              fail("fairness", $sformatf("core %0d request to %s waited %0d bursts of rank %0d as its line-ready oldest request",
                   c, key_text(order_list[list][0].key), head_wait_bound, key.rank));
          end
        end
      end
      rank_burst_cycle[key.rank] = core_cycle;

      rank_issued[key.rank]++;
      if (core >= 0)
        core_issued[core]++;
    endfunction

    function void write_captured(line_key_t key, bit [255:0] data);
      write_expect_t expected;
      int found;
      writes_checked++;
      if (write_expect.size() == 0) begin
        fail("write data", $sformatf("write burst to %s that no WRITE announced", key_text(key)));
        return;
      end
      expected = write_expect.pop_front();
      if (expected.key != key) begin
        fail("write data", $sformatf("data burst for %s, expected %s", key_text(key), key_text(expected.key)));
        return;
      end
      if (expected.known) begin
        if (data != expected.data)
          fail("write data", $sformatf("%s written with %h, expected %h", key_text(key), data, expected.data));
        return;
      end
      found = -1;
      foreach (shared_unissued[i]) begin
        if (shared_unissued[i].key == key && shared_unissued[i].data == data) begin
          found = i;
          break;
        end
      end
      if (found < 0)
        fail("write data", $sformatf("shared %s written with data of no waiting write", key_text(key)));
      else
        shared_unissued.delete(found);
    endfunction

    function void read_burst_driven(line_key_t key, bit injected, injection_t inject, longint last_edge_ps);
      read_bursts.push_back('{key: key, injected: injected, inject: inject, last_edge_ps: last_edge_ps});
    endfunction

    // Expected words and errors of a line read from the DRAM with the given beat masks
    function void expected_line(bit [255:0] stored, bit [319:0] mask,
                                output bit [255:0] data, output bit [3:0] errors,
                                output int corrected, output int uncorrected);
      bit [31:0] beat_data;
      int outcome;
      data = '0;
      errors = '0;
      corrected = 0;
      uncorrected = 0;
      for (int beat = 0; beat < 8; beat++) begin
        outcome = ecc_code::decode_beat(ecc_code::encode_beat(stored[32*beat +: 32]) ^ mask[40*beat +: 40], beat_data);
        data[32*beat +: 32] = beat_data;
        if (outcome == 1)
          corrected++;
        if (outcome == 2) begin
          uncorrected++;
          errors[beat/2] = 1'b1;
          errors[3] = 1'b1;
        end
      end
    endfunction

    function void line_returned(int core, bit [3:0] id, bit [255:0] data, bit [3:0] errors,
                                real measure_from_ns);
      int index;
      int found;
      int same_line;
      outstanding_t read;
      read_burst_t burst;
      bit [319:0] mask;
      bit [255:0] candidates [$];
      bit [255:0] expected_data;
      bit [3:0] expected_errors;
      int corrected;
      int uncorrected;
      bit matched;
      real cycles;
      int whole;

      index = core*IDS + id;
      read = outstanding[index];
      if (!read.valid) begin
        fail("read data", $sformatf("core %0d got a line with ID %0d and no read waiting", core, id));
        return;
      end
      outstanding[index].valid = 1'b0;
      lines_checked++;

      found = -1;
      same_line = 0;
      foreach (read_bursts[i]) begin
        if (read_bursts[i].key == read.key) begin
          if (found < 0)
            found = i;
          same_line++;
        end
      end
      if (found < 0) begin
        fail("read data", $sformatf("core %0d ID %0d returned %s, which was never read on the bus",
             core, id, key_text(read.key)));
        return;
      end
      if (!is_shared(read.key)) begin
        lines_held[core*RANKS + read.key.rank]--;
        if (lines_held[core*RANKS + read.key.rank] == READ_SLOTS - 1)
          slot_free_cycle[core*RANKS + read.key.rank] = core_cycle;
      end

      // A core's lines return in the order of their bursts
      for (int i = 0; i < found; i++)
        if (!is_shared(read_bursts[i].key) && owner_of(read_bursts[i].key) == core)
          fail("return order", $sformatf("core %0d got %s ahead of %s, whose burst was issued first",
               core, key_text(read.key), key_text(read_bursts[i].key)));
      burst = read_bursts[found];
      read_bursts.delete(found);

      mask = '0;
      if (burst.injected) begin
        mask = burst.inject.beat_mask;
        case (burst.inject.strobe_outcome)
          OUTCOME_REALIGNED: begin
            expect_strobe++;
            if (!errors[3] || data[255:192] != 64'h0)
              fail("strobe", $sformatf("core %0d %s lost a strobe edge: last word %h rd_error %b, expected zeros with rd_error",
                   core, key_text(read.key), data[255:192], errors[3]));
            return;
          end
          OUTCOME_UNCOUNTED, OUTCOME_UNDEFINED: begin
            note($sformatf("core %0d %s after %s: data %s, rd_error %b", core, key_text(read.key),
                 burst.inject.strobe_fault.name(), data == read.own_data ? "intact" : "changed", errors));
            return;
          end
          default: ;
        endcase
      end

      // A read sees its own core's last write, or another core's write to a shared line
      candidates.push_back(read.own_data);
      if (is_shared(read.key))
        foreach (shared_writes[i])
          if (shared_writes[i].key == read.key && shared_writes[i].core != 2'(core))
            candidates.push_back(shared_writes[i].data);

      matched = 1'b0;
      foreach (candidates[i]) begin
        expected_line(candidates[i], mask, expected_data, expected_errors, corrected, uncorrected);
        if (data == expected_data && errors == expected_errors) begin
          matched = 1'b1;
          break;
        end
      end
      expected_line(read.own_data, mask, expected_data, expected_errors, corrected, uncorrected);
      if (!matched && is_shared(read.key)) begin
        foreach (shared_writes[i])
          if (shared_writes[i].key == read.key && shared_writes[i].data == data)
            note($sformatf("the line returned is core %0d's write accepted in cycle %0d; the read was accepted in cycle %0d",
                 shared_writes[i].core, shared_writes[i].accepted_cycle, read.accepted_cycle));
      end
      if (!matched) begin
        fail("read data", $sformatf("core %0d ID %0d %s%s: got %h errors %b, expected %h errors %b",
             core, id, key_text(read.key), is_shared(read.key) ? " (shared, no candidate matches)" : "",
             data, errors, expected_data, expected_errors));
      end
      expect_corrected += corrected;
      expect_uncorrected += uncorrected;
      if (uncorrected > 0)
        expect_ecc_address = line_address(read.key);

      if (measure_from_ns >= 0.0 && burst.last_edge_ps / 1000.0 >= measure_from_ns && !burst.injected && same_line == 1) begin
        cycles = ($realtime - burst.last_edge_ps/1000.0) / core_period_ns;
        whole = int'($ceil(cycles - 0.001));
        read_return_count++;
        if (whole > read_return_max)
          read_return_max = whole;
        if (whole > READ_RETURN_LIMIT)
          fail("read return", $sformatf("core %0d %s took %0d core cycles from its last strobe edge",
               core, key_text(read.key), whole));
      end
    endfunction

    // Everything in flight is lost with rst_core_n
    function void core_reset();
      for (int i = 0; i < CORES*IDS; i++)
        outstanding[i].valid = 1'b0;
      for (int i = 0; i < CORES*RANKS; i++) begin
        order_list[i].delete();
        head_wait[i] = 0;
        head_idle_reported[i] = 1'b0;
        lines_held[i] = 0;
        slot_free_cycle[i] = 0;
      end
      write_expect.delete();
      read_bursts.delete();
      shared_unissued.delete();
      for (int r = 0; r < RANKS; r++) begin
        rank_accepts[r].delete();
        rank_mature[r] = 0;
        rank_issued[r] = 0;
        rank_wait[r] = 0;
        rank_burst_cycle[r] = 0;
      end
      for (int c = 0; c < CORES; c++) begin
        data_waiting_list[c].delete();
        data_waiting_serial[c].delete();
        core_accepts[c].delete();
        core_mature[c] = 0;
        core_issued[c] = 0;
        core_wait[c] = 0;
      end
      last_slot_tck = -1;
      last_loaded = 1'b0;
      oldest_wait = 0;
      expect_corrected = 0;
      expect_uncorrected = 0;
      expect_strobe = 0;
    endfunction

    function int requests_in_flight();
      int count;
      count = write_expect.size() + shared_unissued.size();
      for (int i = 0; i < CORES*RANKS; i++)
        count += order_list[i].size();
      for (int i = 0; i < CORES*IDS; i++)
        count += outstanding[i].valid;
      return count;
    endfunction

    function void final_check();
      for (int i = 0; i < CORES*RANKS; i++)
        if (order_list[i].size() != 0)
          fail("drain", $sformatf("core %0d rank %0d: %0d accepted requests never reached the bus",
               i / RANKS, i % RANKS, order_list[i].size()));
      for (int i = 0; i < CORES*IDS; i++)
        if (outstanding[i].valid)
          fail("drain", $sformatf("core %0d read ID %0d never returned", i / IDS, i % IDS));
      if (shared_unissued.size() != 0)
        fail("drain", $sformatf("%0d shared writes never reached the bus", shared_unissued.size()));
      if (read_bursts.size() != 0)
        fail("drain", $sformatf("%0d READ bursts on the bus never returned to a port (first %s)",
             read_bursts.size(), key_text(read_bursts[0].key)));
    endfunction

    // Waiting for a stretch of traffic to finish, with a progress watchdog
    longint wait_progress;
    longint wait_change;

    function longint progress();
      longint count;
      count = bursts_seen;
      for (int c = 0; c < CORES; c++)
        count += requests_accepted[c] + lines_received[c];
      return count;
    endfunction

    function void start_wait();
      wait_progress = progress();
      wait_change = core_cycle;
    endfunction

    function bit wait_over(bit [3:0] cores, string what, int stall_limit);
      bit idle;
      idle = cores == 4'hF ? requests_in_flight() == 0 : 1'b1;
      for (int c = 0; c < CORES; c++)
        if (cores[c] && (!driver_idle[c] || request_queue[c].size() != 0 || reads_outstanding(c) != 0))
          idle = 1'b0;
      if (idle)
        return 1'b1;
      if (progress() != wait_progress) begin
        wait_progress = progress();
        wait_change = core_cycle;
      end
      if (core_cycle - wait_change > stall_limit) begin
        fail("watchdog", $sformatf("%s: no progress for %0d core cycles (%0d requests in flight)",
             what, stall_limit, requests_in_flight()));
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function int burst_interval_figure();
      if (interval_count == 0)
        return -1;
      return int'((interval_sum + interval_count - 1) / interval_count);
    endfunction

  endclass

  reference_model scoreboard = new();

endpackage
