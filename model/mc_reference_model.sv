package mc_reference_model_pkg;

  typedef enum int {
    EXPECT_DATA,                            // the data of a write that finished without error
    EXPECT_BACKGROUND,                      // never written: the device's background pattern
    EXPECT_ANY,                             // the last write before the read failed or was lost
    EXPECT_PENDING                          // the last write before the read has not answered yet
  } expect_kind_e;

  typedef enum int {
    WRITE_PENDING,
    WRITE_DONE,
    WRITE_FAILED,                           // ended by the retry limit or by a clk_mc reset
    WRITE_LOST                              // its response was dropped by a clk_fab reset
  } write_state_e;

  typedef struct {
    logic [23:0]  address;
    logic [255:0] data;
    write_state_e state;
  } write_record_t;

  typedef struct {
    logic [23:0] address;
    int          write_id;                  // latest write accepted before it, -1 for none
  } read_record_t;

  // One channel. Requests to one address complete in the order the fabric
  // port accepted them, so a read owes the data of the latest write to its
  // address accepted ahead of it. Which write that is gets fixed at
  // acceptance; whether its data is known is settled by the write's response.
  class mc_reference_model;

    int                channel;
    write_record_t     writes[int];
    read_record_t      reads[int];
    int                latest_write[logic [23:0]];
    int                next_id;

    function new(int channel_number);
      channel = channel_number;
      next_id = 0;
    endfunction

    // ADDRESS FIELDS
    static function int bank_of(logic [23:0] address);
      return int'({address[9:8], address[1:0]});
    endfunction

    static function int row_of(logic [23:0] address);
      return int'(address[23:10]);
    endfunction

    static function int column_of(logic [23:0] address);
      return int'(address[7:2]);
    endfunction

    // ACCEPTANCE
    function int accept_write(logic [23:0] address, logic [255:0] data);
      int id;
      id = next_id++;
      writes[id] = '{address: address, data: data, state: WRITE_PENDING};
      latest_write[address] = id;
      return id;
    endfunction

    function int accept_read(logic [23:0] address);
      int id;
      id = next_id++;
      reads[id].address = address;
      reads[id].write_id = latest_write.exists(address) ? latest_write[address] : -1;
      return id;
    endfunction

    // COMPLETION
    function void write_response(int id, bit error);
      writes[id].state = error ? WRITE_FAILED : WRITE_DONE;
    endfunction

    // Data owed by a read, decided when it answers without error.
    function expect_kind_e read_expectation(int id, output logic [255:0] data);
      int           write_id;
      write_state_e state;
      data = '0;
      write_id = reads[id].write_id;
      if (write_id < 0) begin
        return EXPECT_BACKGROUND;
      end
      state = writes[write_id].state;
      case (state)
        WRITE_PENDING: return EXPECT_PENDING;
        WRITE_DONE: begin
          data = writes[write_id].data;
          return EXPECT_DATA;
        end
        default: return EXPECT_ANY;
      endcase
    endfunction

    function void read_retire(int id);
      reads.delete(id);
    endfunction

    // CLK_FAB RESET
    // Writes still unanswered may or may not reach the DRAM, and their
    // responses are dropped, so their addresses become unknown until the next
    // write to them. Reads still unanswered are never answered.
    function void drop_outstanding(int write_ids[$], int read_ids[$]);
      foreach (write_ids[index]) begin
        writes[write_ids[index]].state = WRITE_LOST;
      end
      foreach (read_ids[index]) begin
        reads.delete(read_ids[index]);
      end
    endfunction

    // END OF RUN
    // Every address whose last write finished without error, for comparison
    // with the device memory once all traffic has drained.
    function void settled_contents(ref logic [255:0] contents[logic [23:0]]);
      contents.delete();
      foreach (latest_write[address]) begin
        if (writes[latest_write[address]].state == WRITE_DONE) begin
          contents[address] = writes[latest_write[address]].data;
        end
      end
    endfunction

  endclass

endpackage
