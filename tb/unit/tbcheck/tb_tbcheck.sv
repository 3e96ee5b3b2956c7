// ============================================================================
// tb_tbcheck.sv : case reader, expectation builder and checks on fixed data
// ============================================================================
`timescale 1ps / 1ps

module tb_tbcheck;
  import tb_case_pkg::*;

  int    passed = 0;
  int    failed = 0;
  string scratch;

  function automatic void check(input bit condition, input string name, input string detail = "");
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  // ==========================================================================
  // Malformed case files
  // ==========================================================================
  function automatic bit read_text(input string name, input string text, output string error);
    string    path = {scratch, "/", name, ".case"};
    int       handle = $fopen(path, "w");
    case_file file;
    $fwrite(handle, "%s", text);
    $fclose(handle);
    file = new(path);
    void'(file.read());
    error = file.error;
    return file.error.len() == 0;
  endfunction

  task automatic test_malformed();
    string error;
    string good = {"RING 0000007ff0000000 4\n", "T 00010 0000000000000001\n", "S 1 0004\n",
                   "F 1 0003 0\n", "D 0a0b0c\n", "W 01\n", "C 00040001000000020000000200000000\n",
                   "END\n"};
    check(read_text("good", good, error), "reader accepts a well-formed file", error);
    check(!read_text("unknown_key", {"RING 0 4\n", "Q 1 2\n", "END\n"}, error), "reader refuses an unknown key");
    check(!read_text("short_payload", {"RING 0 4\n", "F 1 0004 0\n", "D 0a0b0c\n", "END\n"}, error),
          "reader refuses a short payload");
    check(!read_text("long_payload", {"RING 0 4\n", "F 1 0002 0\n", "D 0a0b0c\n", "END\n"}, error),
          "reader refuses a long payload");
    check(!read_text("no_end", {"RING 0 4\n", "S 1 0004\n"}, error), "reader refuses a file without END");
    check(!read_text("bad_digit", {"RING 0 4\n", "T 0001g 00\n", "END\n"}, error),
          "reader refuses a bad digit");
    check(!read_text("no_ring", {"S 1 0004\n", "END\n"}, error), "reader refuses a file without RING");
    check(!read_text("bad_entry", {"RING 0 4\n", "C 0004\n", "END\n"}, error), "reader refuses a short entry");
    check(!read_text("after_end", {"RING 0 4\n", "END\n", "S 1 0004\n"}, error),
          "reader refuses a record after END");
    check(!read_text("missing_payload", {"RING 0 4\n", "M 0000000000001000 0008\n", "W 00\n", "END\n"},
                     error), "reader refuses a record without its payload");
    check(!read_text("cross_page", {"RING 0 4\n", "E 0000000000000ff8 0010\n",
                                    "D 00000000000000000000000000000000\n", "END\n"}, error),
          "reader refuses an E record across a page");
  endtask

  // ==========================================================================
  // Expectations rebuilt from the stimulus of a case
  // ==========================================================================
  class rebuilt;
    byte_image       preload = new;
    byte_image       image = new;
    frame_record     frames [4][$];
    logic [127:0]    entries [$];
    string           note;
  endclass

  // Read I/O: frames until the first failing block, whose frame is inverted
  function automatic void run_read(io_plan plan, rebuilt result);
    int unsigned done = 0;
    int          stride = block_bytes(plan.ctx) + pi_bytes(plan.ctx);
    plan.read_blocks(result.preload);
    for (int f = 0; f < plan.frame_count(); f++) begin
      frame_record frame = new;
      int          failing = -1;
      int          status = STATUS_GOOD;
      int unsigned first = f * frame_blocks(plan.ctx);
      plan.frame(f, frame.payload, 1'b1);
      for (int b = 0; b < frame_blocks(plan.ctx) && first + b < plan.ctx.length; b++) begin
        bytes_t block = plan.blocks[first + b];
        status = check_block(plan.ctx, block, 0, first + b);
        if (status != STATUS_GOOD) begin
          failing = b;
          break;
        end
      end
      frame.fcs = failing >= 0 ? FCS_INVERTED : FCS_GOOD;
      if (failing >= 0)
        while (frame.payload.size() > 46 + (failing + 1) * stride) void'(frame.payload.pop_back());
      result.frames[plan.ctx.port].push_back(frame);
      if (failing >= 0) begin
        result.entries.push_back(make_entry(plan.context_number, status, 1'b1, plan.ctx.port, 1'b1,
                                            first + failing, done));
        return;
      end
      done += frame_blocks(plan.ctx) < plan.ctx.length - first ? frame_blocks(plan.ctx) :
              plan.ctx.length - first;
    end
    result.entries.push_back(make_entry(plan.context_number, STATUS_GOOD, 1'b1, plan.ctx.port, 1'b1,
                                        plan.ctx.length, plan.ctx.length));
  endfunction

  // Every start is taken; refused starts are left to the device
  function automatic rebuilt rebuild(case_file file);
    rebuilt      result = new;
    io_plan      active [int];
    int unsigned next_block [int];
    foreach (file.stimulus[i]) begin
      stimulus_record record = file.stimulus[i];
      case (record.kind)
        RECORD_M: foreach (record.payload[j]) result.preload.set(record.address + j, record.payload[j]);
        RECORD_S: begin
          io_plan plan = file.plan_at(i, int'(record.value));
          if (plan.ctx.direction) run_read(plan, result);
          else begin
            active[plan.context_number]     = plan;
            next_block[plan.context_number] = 0;
          end
        end
        RECORD_F: begin
          header_t     header = get_header(record.payload);
          io_plan      plan;
          int          stride;
          int          status = STATUS_GOOD;
          int unsigned failing;
          if (!header.ok || record.fcs || !active.exists(header.context_number)) continue;
          plan = active[header.context_number];
          if (header.first_block != next_block[plan.context_number]) continue;
          stride = block_bytes(plan.ctx) + pi_bytes(plan.ctx);
          for (int b = 0; b < header.count && status == STATUS_GOOD; b++) begin
            status  = check_block(plan.ctx, record.payload, 46 + b * stride, header.first_block + b);
            failing = header.first_block + b;
          end
          if (status != STATUS_GOOD) begin
            result.entries.push_back(make_entry(plan.context_number, status, 1'b1, plan.ctx.port, 1'b0,
                                                failing, next_block[plan.context_number]));
            active.delete(plan.context_number);
            continue;
          end
          plan.blocks.delete();
          for (int unsigned b = 0; b < plan.ctx.length; b++) begin
            bytes_t empty;
            plan.blocks.push_back(empty);
          end
          for (int b = 0; b < header.count; b++) begin
            bytes_t block;
            for (int j = 0; j < stride; j++) block.push_back(record.payload[46 + b * stride + j]);
            plan.blocks[header.first_block + b] = block;
            plan.host_bytes(header.first_block + b, 1'b1, result.image);
          end
          next_block[plan.context_number] += header.count;
          if (next_block[plan.context_number] == plan.ctx.length) begin
            result.entries.push_back(make_entry(plan.context_number, STATUS_GOOD, 1'b1, plan.ctx.port,
                                                1'b0, plan.ctx.length, plan.ctx.length));
            active.delete(plan.context_number);
          end
        end
        default: ;
      endcase
    end
    return result;
  endfunction

  function automatic string compare_rebuilt(case_file file, rebuilt result);
    seen_entry seen [$];
    host_write writes [$];
    string     problem;
    for (int port = 0; port < 4; port++) begin
      problem = check_frames(port, file.frames[port], result.frames[port]);
      if (problem.len() != 0) return problem;
    end
    foreach (result.image.bytes[address]) begin
      host_write write = new;
      write.address = address;
      write.length  = 1;
      writes.push_back(write);
    end
    problem = check_memory(file.memory, result.image, writes, file.ring_base, 16 << file.ring_log2);
    if (problem.len() != 0) return problem;
    foreach (result.entries[i]) begin
      seen_entry entry = new;
      entry.entry = result.entries[i];
      seen.push_back(entry);
    end
    return check_entries(file.entries, seen);
  endfunction

  function automatic bit has_refusal(case_file file);
    foreach (file.entries[i]) if (refusal(entry_status(file.entries[i]))) return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // The checks on a case's own expectations, then on damaged copies
  // ==========================================================================
  task automatic test_checks(case_file file);
    byte_image    final_bytes = new;
    host_write    writes [$];
    seen_entry    seen [$];
    start_mark    starts [$];
    frame_record  frames [4][$];
    longint unsigned ring_bytes = 16 << file.ring_log2;
    int           order = 0;
    string        problem;
    string        name = file.name;

    // recorded run: starts, data writes, then the entries
    foreach (file.stimulus[i])
      if (file.stimulus[i].kind == RECORD_S) begin
        start_mark start = new;
        start.stimulus_index = i;
        start.context_number = int'(file.stimulus[i].value);
        start.order       = order;
        start.plan           = file.plan_at(i, start.context_number);
        starts.push_back(start);
      end
    foreach (file.memory[r]) begin
      host_write write = new;
      write.address  = file.memory[r].address;
      write.length   = file.memory[r].payload.size();
      write.order = order++;
      writes.push_back(write);
      foreach (file.memory[r].payload[i]) final_bytes.set(write.address + i, file.memory[r].payload[i]);
    end
    foreach (file.entries[i]) begin
      seen_entry entry = new;
      host_write write = new;
      entry.entry    = file.entries[i];
      entry.slot     = i;
      entry.order = order++;
      seen.push_back(entry);
      write.address  = file.ring_base + 16 * i;
      write.length   = 16;
      write.order = entry.order;
      writes.push_back(write);
    end
    for (int port = 0; port < 4; port++)
      foreach (file.frames[port][f]) begin
        frame_record frame = new;
        frame.fcs     = file.frames[port][f].fcs;
        frame.payload = file.frames[port][f].payload;
        frames[port].push_back(frame);
      end

    for (int port = 0; port < 4; port++) begin
      problem = check_frames(port, file.frames[port], frames[port]);
      check(problem.len() == 0, {name, ": frames pass on the expected run"}, problem);
    end
    problem = check_memory(file.memory, final_bytes, writes, file.ring_base, ring_bytes);
    check(problem.len() == 0, {name, ": memory passes on the expected run"}, problem);
    problem = check_entries(file.entries, seen);
    check(problem.len() == 0, {name, ": entries pass on the expected run"}, problem);
    problem = check_order(starts, writes, seen, file.ring_base, ring_bytes);
    check(problem.len() == 0, {name, ": order passes on the expected run"}, problem);

    // frames: a header byte, the FCS, the count; the addresses are free
    for (int port = 0; port < 4; port++) begin
      if (frames[port].size() == 0) continue;
      frames[port][0].payload[0] ^= 8'h01;
      problem = check_frames(port, file.frames[port], frames[port]);
      check(problem.len() == 0, {name, ": frame addresses not compared"}, problem);
      frames[port][0].payload[0] ^= 8'h01;
      frames[port][0].payload[30] ^= 8'h40;
      problem = check_frames(port, file.frames[port], frames[port]);
      check(problem.len() != 0, {name, ": damaged frame byte caught"});
      frames[port][0].payload[30] ^= 8'h40;
      frames[port][0].fcs = frames[port][0].fcs == FCS_GOOD ? FCS_INVERTED : FCS_GOOD;
      problem = check_frames(port, file.frames[port], frames[port]);
      check(problem.len() != 0, {name, ": wrong FCS caught"});
      frames[port][0].fcs = file.frames[port][0].fcs;
      frames[port].push_back(frames[port][0]);
      problem = check_frames(port, file.frames[port], frames[port]);
      check(problem.len() != 0, {name, ": extra frame caught"});
      void'(frames[port].pop_back());
      void'(frames[port].pop_back());
      problem = check_frames(port, file.frames[port], frames[port]);
      check(problem.len() != 0, {name, ": missing frame caught"});
      break;
    end

    // memory: a wrong byte, a stray write, a ring write
    if (file.memory.size() != 0) begin
      longint unsigned address = file.memory[0].address + 3;
      host_write       stray = new;
      final_bytes.set(address, final_bytes.get(address) ^ 8'h10);
      problem = check_memory(file.memory, final_bytes, writes, file.ring_base, ring_bytes);
      check(problem.len() != 0, {name, ": wrong host byte caught"});
      final_bytes.set(address, final_bytes.get(address) ^ 8'h10);
      stray.address  = file.memory[0].address + file.memory[0].payload.size();
      stray.length   = 8;
      stray.order = order;
      if (stray.address % PAGE_BYTES == 0) stray.address = file.memory[0].address - 8;
      writes.push_back(stray);
      problem = check_memory(file.memory, final_bytes, writes, file.ring_base, ring_bytes);
      check(problem.len() != 0, {name, ": stray host write caught"});
      stray.address = file.ring_base + ring_bytes - 16;
      problem = check_memory(file.memory, final_bytes, writes, file.ring_base, ring_bytes);
      check(problem.len() == 0, {name, ": ring writes allowed"}, problem);
      void'(writes.pop_back());
    end

    // entries: order free, a changed, missing or extra entry caught
    if (seen.size() > 1) begin
      seen_entry first = seen.pop_front();
      seen.push_back(first);
      problem = check_entries(file.entries, seen);
      check(problem.len() == 0, {name, ": entry order free"}, problem);
      seen[0].entry[104] ^= 1'b1;
      problem = check_entries(file.entries, seen);
      check(problem.len() != 0, {name, ": changed entry caught"});
      seen[0].entry[104] ^= 1'b1;
      seen[0].entry[96] ^= 1'b1;
      problem = check_entries(file.entries, seen);
      check(problem.len() == 0, {name, ": phase left to the ring watch"}, problem);
      seen[0].entry[96] ^= 1'b1;
      void'(seen.pop_back());
      problem = check_entries(file.entries, seen);
      check(problem.len() != 0, {name, ": missing entry caught"});
      seen.push_back(first);
      seen.push_back(first);
      problem = check_entries(file.entries, seen);
      check(problem.len() != 0, {name, ": duplicate entry caught"});
      void'(seen.pop_back());
    end

    // order: a data write after the entry that covers it
    foreach (seen[e]) begin
      host_write late = new;
      io_plan    plan;
      if (refusal(entry_status(seen[e].entry)) || file.memory.size() == 0) continue;
      plan = null;
      foreach (starts[s])
        if (starts[s].context_number == entry_context(seen[e].entry) && starts[s].plan.data_pages.size() != 0)
          plan = starts[s].plan;
      if (plan == null) continue;
      late.address  = plan.data_pages[0] + 64;
      late.length   = 8;
      late.order = seen[e].order + 1;
      writes.push_back(late);
      foreach (seen[k]) if (k > e) seen[k].order += 2;
      problem = check_order(starts, writes, seen, file.ring_base, ring_bytes);
      check(problem.len() != 0, {name, ": entry ahead of its data caught"});
      break;
    end
  endtask

  // ==========================================================================
  // Every case file
  // ==========================================================================
  initial begin
    string case_folder;
    string names [$];
    string line;
    string words [$];
    int    handle;

    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("scratch=%s", scratch)) scratch = ".";
    test_malformed();

    handle = $fopen({case_folder, "/index.txt"}, "r");
    check(handle != 0, "case index opens");
    while (handle != 0 && !$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0) break;
      split_words(line, words);
      if (words.size() == 1 && words[0][0] != "#") names.push_back(words[0]);
    end
    if (handle != 0) $fclose(handle);
    check(names.size() >= 20, "case index lists the cases", $sformatf("%0d names", names.size()));

    foreach (names[n]) begin
      case_file file;
      rebuilt   result;
      string    problem;
      file = new($sformatf("%s/%s", case_folder, names[n]));
      check(file.read(), {"reads ", names[n]}, file.error);
      if (file.error.len() != 0) continue;
      check(file.entries.size() > 0 && file.entries.size() < (1 << file.ring_log2),
            {file.name, ": entries fit one ring pass"});
      test_checks(file);
      if (has_refusal(file)) continue;
      result  = rebuild(file);
      problem = compare_rebuilt(file, result);
      check(problem.len() == 0, {file.name, ": expectations rebuilt from the stimulus"}, problem);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "testbench checks failed");
    $finish;
  end

endmodule
