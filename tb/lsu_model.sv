// Load-store unit reference model

package lsu_model_pkg;

  typedef struct packed {
    bit          store;
    bit [31:0]   base;
    bit [11:0]   offset;
    bit [1:0]    size;
    bit [63:0]   data;
    bit [3:0]    tag;
    bit          free_tag;
    int unsigned idle;
  } request_t;

  typedef struct packed {
    int unsigned order;
    int unsigned stores_before;
    bit [3:0]    tag;
    bit [28:0]   word;
    bit [7:0]    mask;
    bit [63:0]   value;
  } load_t;

  typedef struct packed {
    int unsigned number;
    bit [28:0]   word;
    bit [7:0]    mask;
    bit [63:0]   data;
  } store_t;

  typedef struct packed {
    bit [26:0]   line;
    bit [255:0]  data;
    longint      due;
  } line_t;

  typedef struct packed {
    bit          write;
    bit [31:0]   address;
    bit [63:0]   data;
    bit [7:0]    mask;
    int unsigned store;
  } memory_request_t;

  typedef struct packed {
    bit [3:0]    tag;
    bit [63:0]   data;
    int unsigned order;
  } answer_t;

  // Expand a byte mask to a bit mask
  function automatic bit [63:0] bit_mask(bit [7:0] mask);
    bit [63:0] result;
    for (int k = 0; k < 8; k++) result[8*k +: 8] = {8{mask[k]}};
    return result;
  endfunction

  // Address generation as the unit does it
  function automatic bit [31:0] effective_address(bit [31:0] base, bit [11:0] offset, bit [1:0] size);
    bit [31:0] sum;
    sum = base + {{20{offset[11]}}, offset};
    return sum & ~((32'd1 << size) - 1);
  endfunction

  function automatic bit [7:0] mask_of(bit [31:0] address, bit [1:0] size);
    return 8'(((16'd1 << (1 << size)) - 1) << address[2:0]);
  endfunction

  class lsu_model;
    bit [63:0]       memory[bit [28:0]];
    store_t          unwritten[$];
    load_t           loads[$];
    line_t           owed[$];
    int unsigned     stale;
    memory_request_t requests[$];
    answer_t         answers[$];
    bit [26:0]       lines_taken[$];

    string           complaint;
    int unsigned     issued;
    int unsigned     stores_accepted, loads_accepted;
    int unsigned     answered, writes, reads;

    function bit [63:0] initial_word(bit [28:0] word);
      bit [31:0] address;
      bit [63:0] value;
      for (int k = 0; k < 8; k++) begin
        address = {word, 3'(k)};
        value[8*k +: 8] = address[7:0] ^ address[15:8];
      end
      return value;
    endfunction

    function bit [63:0] memory_word(bit [28:0] word);
      return memory.exists(word) ? memory[word] : initial_word(word);
    endfunction

    function void complain(string message);
      if (complaint == "") complaint = message;
    endfunction

    // Bytes of a word in program order: the youngest unwritten store of each byte, else memory
    function bit [63:0] image_word(bit [28:0] word);
      bit [63:0] value;
      bit [7:0]  known;
      value = memory_word(word);
      known = '0;
      for (int i = unwritten.size() - 1; i >= 0; i--)
        if (unwritten[i].word == word)
          for (int k = 0; k < 8; k++)
            if (unwritten[i].mask[k] && !known[k]) begin
              value[8*k +: 8] = unwritten[i].data[8*k +: 8];
              known[k] = 1'b1;
            end
      return value;
    endfunction

    // Take one request from the issue port, in program order
    function void accept(request_t request);
      bit [31:0] address;
      bit [7:0]  mask;
      address = effective_address(request.base, request.offset, request.size);
      mask    = mask_of(address, request.size);
      issued++;
      if (request.store) begin
        store_t entry;
        entry.number = stores_accepted;
        entry.word   = address[31:3];
        entry.mask   = mask;
        entry.data   = (request.data << (8 * address[2:0])) & bit_mask(mask);
        unwritten.push_back(entry);
        stores_accepted++;
      end else begin
        load_t entry;
        entry.order         = issued;
        entry.stores_before = stores_accepted;
        entry.tag           = request.tag;
        entry.word          = address[31:3];
        entry.mask          = mask;
        entry.value         = (image_word(address[31:3]) & bit_mask(mask)) >> (8 * address[2:0]);
        loads.push_back(entry);
        loads_accepted++;
      end
    endfunction

    function bit tag_outstanding(bit [3:0] tag);
      foreach (loads[i]) if (loads[i].tag == tag) return 1'b1;
      return 1'b0;
    endfunction

    // Match an answer to the oldest outstanding load with its tag and value
    function void answer(bit [3:0] tag, bit [63:0] data);
      int    found;
      string wanted;
      answer_t entry;
      found  = -1;
      wanted = "";
      foreach (loads[i])
        if (loads[i].tag == tag) begin
          if (loads[i].value == data && found < 0) found = i;
          wanted = {wanted, $sformatf(" %h (load %0d of %h mask %h)", loads[i].value, loads[i].order,
                                      {loads[i].word, 3'b0}, loads[i].mask)};
        end
      if (found < 0) begin
        if (wanted == "") complain($sformatf("answer tag %0d data %h with no load of that tag outstanding", tag, data));
        else complain($sformatf("answer tag %0d data %h, expected one of%s", tag, data, wanted));
        return;
      end
      entry.tag   = tag;
      entry.data  = data;
      entry.order = loads[found].order;
      answers.push_back(entry);
      loads.delete(found);
      answered++;
    endfunction

    // A write must be the oldest store not yet written, and no read of its line may be owed
    function void write(bit [31:0] address, bit [63:0] data, bit [7:0] mask);
      memory_request_t entry;
      if (address[2:0] != 0) complain($sformatf("write address %h not word aligned", address));
      if (unwritten.size() == 0) begin
        complain($sformatf("write %h data %h mask %h with no store accepted since reset left to write", address, data,
                           mask));
        return;
      end
      if (unwritten[0].word != address[31:3] || unwritten[0].mask != mask || unwritten[0].data != data)
        complain($sformatf("write %h data %h mask %h, expected store %0d: %h data %h mask %h", address, data, mask,
                           unwritten[0].number, {unwritten[0].word, 3'b0}, unwritten[0].data, unwritten[0].mask));
      foreach (owed[i])
        if (owed[i].line == address[31:5])
          complain($sformatf("write %h while a read of its line is still owed", address));
      memory[address[31:3]] = (memory_word(address[31:3]) & ~bit_mask(mask)) | (data & bit_mask(mask));
      entry.write   = 1'b1;
      entry.address = address;
      entry.data    = data;
      entry.mask    = mask;
      entry.store   = unwritten[0].number;
      requests.push_back(entry);
      void'(unwritten.pop_front());
      writes++;
    endfunction

    // A read must serve an unanswered load of its line whose older overlapping stores are written
    function void read(bit [31:0] address, longint due);
      line_t entry;
      bit    served;
      memory_request_t logged;
      if (address[4:0] != 0) complain($sformatf("read address %h not line aligned", address));
      served = 1'b0;
      foreach (loads[i])
        if (loads[i].word[28:2] == address[31:5]) begin
          bit waits = 1'b0;
          foreach (unwritten[j])
            if (unwritten[j].number < loads[i].stores_before && unwritten[j].word == loads[i].word &&
                (unwritten[j].mask & loads[i].mask) != 0)
              waits = 1'b1;
          if (!waits) served = 1'b1;
        end
      if (!served)
        complain($sformatf("read %h with no outstanding load of the line whose older overlapping stores are written",
                           address));
      entry.line = address[31:5];
      for (int w = 0; w < 4; w++) entry.data[64*w +: 64] = memory_word({address[31:5], 2'(w)});
      entry.due = due;
      owed.push_back(entry);
      logged.write   = 1'b0;
      logged.address = address;
      logged.data    = '0;
      logged.mask    = '0;
      logged.store   = stores_accepted;
      requests.push_back(logged);
      reads++;
    endfunction

    function void line_taken();
      if (owed.size() == 0) begin
        complain("line taken with no read owed");
        return;
      end
      lines_taken.push_back(owed[0].line);
      void'(owed.pop_front());
      if (stale > 0) stale--;
    endfunction

    // Reset of either domain: every load and unwritten store is dropped, and the unit drops what memory owes
    function void drop_traffic();
      loads.delete();
      unwritten.delete();
      stale = owed.size();
    endfunction

    // Memory reset: the memory forgets its owed reads, and the unit its count of them
    function void memory_reset();
      owed.delete();
      stale = 0;
    endfunction

    function bit idle();
      return loads.size() == 0 && unwritten.size() == 0 && owed.size() == 0;
    endfunction

    function void clear_logs();
      requests.delete();
      answers.delete();
      lines_taken.delete();
    endfunction

    // Logged answer of a tag, the last one given
    function bit answer_of(bit [3:0] tag, output bit [63:0] data);
      for (int i = answers.size() - 1; i >= 0; i--)
        if (answers[i].tag == tag) begin
          data = answers[i].data;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    function bit line_seen(bit [31:0] address);
      foreach (lines_taken[i]) if (lines_taken[i] == address[31:5]) return 1'b1;
      return 1'b0;
    endfunction

    function int unsigned writes_since();
      int unsigned count = 0;
      foreach (requests[i]) if (requests[i].write) count++;
      return count;
    endfunction

    function int unsigned reads_of(bit [31:0] address);
      int unsigned count = 0;
      foreach (requests[i]) if (!requests[i].write && requests[i].address[31:5] == address[31:5]) count++;
      return count;
    endfunction

    // Position in the log of the first write to a word with its data, or -1
    function int write_index(bit [31:0] address, bit [63:0] data);
      foreach (requests[i])
        if (requests[i].write && requests[i].address[31:3] == address[31:3] && requests[i].data == data) return i;
      return -1;
    endfunction

    function int read_index(bit [31:0] address, int after);
      foreach (requests[i])
        if (i > after && !requests[i].write && requests[i].address[31:5] == address[31:5]) return i;
      return -1;
    endfunction

  endclass

endpackage
