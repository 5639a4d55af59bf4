package veu_tb_pkg;

  // SIZES
  localparam int THREADS = 32;
  localparam int VERBS = 512;

  // The sign-off bench runs the design at its default NUM_TAGS. The bench-64
  // build defines VEU_TB_NUM_TAGS, and the bench then sets the design's
  // parameter to that value.
`ifdef VEU_TB_NUM_TAGS
  localparam int NUM_TAGS = `VEU_TB_NUM_TAGS;
`else
  localparam int NUM_TAGS = 32;
`endif

  // The block keeps five tag entries beyond the reads that the port lets out,
  // so request tags run from 0 to NUM_TAGS + 4.
  localparam int TAG_ENTRIES = NUM_TAGS + 5;

  // PACKET KINDS
  localparam int KIND_PROGRAM = 1;
  localparam int KIND_LAUNCH = 2;
  localparam int KIND_REGISTER = 3;
  localparam int KIND_STATUS = 4;

  // COMPLETION STATUS
  localparam int STATUS_RETIRED = 0;
  localparam int STATUS_KILLED = 1;
  localparam int STATUS_LAUNCH_REFUSED = 2;
  localparam int STATUS_REGISTER_REFUSED = 3;
  localparam int STATUS_QUERY = 4;

  // COMPARE CODES
  localparam int COMPARE_NONE = 0;
  localparam int COMPARE_ALWAYS = 1;
  localparam int COMPARE_EQUAL = 2;
  localparam int COMPARE_NOT_EQUAL = 3;
  localparam int COMPARE_LESS = 4;
  localparam int COMPARE_GREATER_EQUAL = 5;

  typedef struct {
    logic [31:0] offset;
    logic [31:0] compare_value;
    logic [15:0] length;
    int          register_a;
    int          register_b;
    bit          length_from_b;
    int          compare;
    bit          end_flag;
    bit          chain;
    bit          line;
    int          target;
    bit          field_a;
    int          field_a_offset;
    int          field_a_size;       // bytes, 1 to 8
    int          field_a_register;   // 0 to 3
    bit          field_b;
    int          field_b_offset;
    int          field_b_size;
    int          field_b_register;   // 4 to 7
    logic [3:0]  reserved;
  } verb_t;

  typedef struct {
    logic [127:0] beat0;
    logic [127:0] beat1;
    int           beats;
    int           kind;
    int           serial;
    int           delay;             // host cycles between the two beats
  } packet_t;

  // VERB CODING
  function automatic verb_t blank_verb();
    verb_t verb;
    verb.offset = '0;
    verb.compare_value = '0;
    verb.length = 16'd64;
    verb.register_a = 0;
    verb.register_b = 0;
    verb.length_from_b = 0;
    verb.compare = COMPARE_NONE;
    verb.end_flag = 0;
    verb.chain = 0;
    verb.line = 0;
    verb.target = 0;
    verb.field_a = 0;
    verb.field_a_offset = 0;
    verb.field_a_size = 8;
    verb.field_a_register = 0;
    verb.field_b = 0;
    verb.field_b_offset = 0;
    verb.field_b_size = 8;
    verb.field_b_register = 4;
    verb.reserved = '0;
    return verb;
  endfunction

  function automatic logic [127:0] encode_verb(verb_t verb);
    logic [127:0] word;
    word = '0;
    word[31:0] = verb.offset;
    word[63:32] = verb.compare_value;
    word[79:64] = verb.length;
    word[82:80] = 3'(verb.register_a);
    word[85:83] = 3'(verb.register_b);
    word[86] = verb.length_from_b;
    word[89:87] = 3'(verb.compare);
    word[90] = verb.end_flag;
    word[91] = verb.chain;
    word[92] = verb.line;
    word[101:93] = 9'(verb.target);
    word[102] = verb.field_a;
    word[107:103] = 5'(verb.field_a_offset);
    word[110:108] = 3'(verb.field_a_size - 1);
    word[112:111] = 2'(verb.field_a_register);
    word[113] = verb.field_b;
    word[118:114] = 5'(verb.field_b_offset);
    word[121:119] = 3'(verb.field_b_size - 1);
    word[123:122] = 2'(verb.field_b_register - 4);
    word[127:124] = verb.reserved;
    return word;
  endfunction

  function automatic verb_t decode_verb(logic [127:0] word);
    verb_t verb;
    verb.offset = word[31:0];
    verb.compare_value = word[63:32];
    verb.length = word[79:64];
    verb.register_a = int'(word[82:80]);
    verb.register_b = int'(word[85:83]);
    verb.length_from_b = word[86];
    verb.compare = int'(word[89:87]);
    verb.end_flag = word[90];
    verb.chain = word[91];
    verb.line = word[92];
    verb.target = int'(word[101:93]);
    verb.field_a = word[102];
    verb.field_a_offset = int'(word[107:103]);
    verb.field_a_size = int'(word[110:108]) + 1;
    verb.field_a_register = int'(word[112:111]);
    verb.field_b = word[113];
    verb.field_b_offset = int'(word[118:114]);
    verb.field_b_size = int'(word[121:119]) + 1;
    verb.field_b_register = int'(word[123:122]) + 4;
    verb.reserved = word[127:124];
    return verb;
  endfunction

  function automatic bit reads_register_b(verb_t verb);
    return verb.length_from_b || (verb.compare >= COMPARE_EQUAL && verb.compare <= COMPARE_GREATER_EQUAL);
  endfunction

  function automatic bit compare_holds(verb_t verb, logic [63:0] operand);
    logic [63:0] immediate;
    immediate = {32'd0, verb.compare_value};
    case (verb.compare)
      COMPARE_ALWAYS:        return 1;
      COMPARE_EQUAL:         return operand == immediate;
      COMPARE_NOT_EQUAL:     return operand != immediate;
      COMPARE_LESS:          return operand < immediate;
      COMPARE_GREATER_EQUAL: return operand >= immediate;
      default:               return 0;
    endcase
  endfunction

  // RESPONSE DATA
  // Every line is a fixed function of the request address, so the bench can
  // predict each field without keeping a memory image.
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] response_line(logic [63:0] address);
    logic [255:0] line;
    for (int w = 0; w < 4; w++)
      line[64*w +: 64] = mix64(address ^ (64'(w) << 56));
    return line;
  endfunction

  function automatic logic [63:0] extract_field(logic [255:0] line, int offset, int size);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < 8; i++)
      if (i < size && offset + i < 32)
        value[8*i +: 8] = line[8*(offset + i) +: 8];
    return value;
  endfunction

  // HOST-QUEUE PACKETS
  // Unnamed header bits carry junk, because the block must ignore them.
  function automatic packet_t program_packet(int address, logic [127:0] verb, logic [127:0] junk);
    packet_t packet;
    packet.beat0 = junk;
    packet.beat0[3:0] = 4'(KIND_PROGRAM);
    packet.beat0[24:16] = 9'(address);
    packet.beat1 = verb;
    packet.beats = 2;
    packet.kind = KIND_PROGRAM;
    packet.serial = 0;
    packet.delay = 0;
    return packet;
  endfunction

  function automatic packet_t launch_packet(int thread, int pc, int budget, int cookie,
                                            logic [63:0] r0, logic [127:0] junk);
    packet_t packet;
    packet.beat0 = junk;
    packet.beat0[3:0] = 4'(KIND_LAUNCH);
    packet.beat0[12:8] = 5'(thread);
    packet.beat0[24:16] = 9'(pc);
    packet.beat0[47:32] = 16'(budget);
    packet.beat0[63:48] = 16'(cookie);
    packet.beat0[127:64] = r0;
    packet.beat1 = '0;
    packet.beats = 1;
    packet.kind = KIND_LAUNCH;
    packet.serial = 0;
    packet.delay = 0;
    return packet;
  endfunction

  function automatic packet_t register_packet(int thread, int register, int cookie,
                                              logic [63:0] value, logic [127:0] junk);
    packet_t packet;
    packet.beat0 = junk;
    packet.beat0[3:0] = 4'(KIND_REGISTER);
    packet.beat0[12:8] = 5'(thread);
    packet.beat0[18:16] = 3'(register);
    packet.beat0[63:48] = 16'(cookie);
    packet.beat0[127:64] = value;
    packet.beat1 = '0;
    packet.beats = 1;
    packet.kind = KIND_REGISTER;
    packet.serial = 0;
    packet.delay = 0;
    return packet;
  endfunction

  function automatic packet_t status_packet(int cookie, logic [127:0] junk);
    packet_t packet;
    packet.beat0 = junk;
    packet.beat0[3:0] = 4'(KIND_STATUS);
    packet.beat0[63:48] = 16'(cookie);
    packet.beat1 = '0;
    packet.beats = 1;
    packet.kind = KIND_STATUS;
    packet.serial = 0;
    packet.delay = 0;
    return packet;
  endfunction

  function automatic packet_t bad_packet(int kind, logic [127:0] junk);
    packet_t packet;
    packet.beat0 = junk;
    packet.beat0[3:0] = 4'(kind);
    packet.beat1 = '0;
    packet.beats = 1;
    packet.kind = 0;
    packet.serial = 0;
    packet.delay = 0;
    return packet;
  endfunction

  // BENCH LIMITS
  localparam int PICK_ALLOWANCE = 250;    // first pick of a launched thread after its register write, in cycles without a waiting woken thread
  localparam int HOST_SLOT_MARGIN = 24;   // host write carried out within the longest round trip and this, in counted cycles
  localparam int SLOT_DELAY = 8;          // a cycle is counted for the host and idle clocks this many cycles later
  localparam int SLOT_HISTORY = 16;
  localparam int DUE_RUN_SLACK = 16;      // first pick of an idle thread after the gap that an ended ring thread leaves
  localparam int DUE_RUN_CASE = 255;      // cycles that the due run case must keep a due thread in every cycle
  localparam int NEED_ENTRIES = 32;
  localparam int STORE_FORGET = 400;      // cycles after a program-store write is taken in which every next verb counts as unknown
  localparam int EARLY_PICK_LEAD = 40;    // an early pick can lose a cycle this long after the verb before it
  localparam int EARLY_PICK_HISTORY = 4000;
  localparam int RELEASE_MARGIN = 2;
  localparam int UNCERTAIN_WINDOW = 400;   // packets taken this close before a reset may be lost
  localparam int SETTLE_CYCLES = 300;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int HOST_RESET_CYCLES = 16;
  localparam int RESET_CLOSE_CYCLES = 5;   // synchronizer, reset register and port flop
  localparam int REOPEN_CYCLES = 30;       // 24 cycles of handshake plus synchronizer and port flops
  localparam int DEPENDENT_LIMIT = 6;
  localparam int LATE_RESPONSES = 5;     // responses for outstanding reads after a late one that its request may wait for
  localparam int LATE_HISTORY = 4096;    // responses kept for the port-full exception
  localparam int PICK_TO_REQUEST = 3;     // a verb picked in cycle c is taken at the port in cycle c + 3
  localparam int COMPLETION_CROSSING = 40; // last response to the completion header with no slot to wait for, about 20 cycles
  localparam int ROTATION_STORE_WRITES = 24;
  localparam int ROTATION_VERBS [4] = '{1, 2, 4, 5};   // chase verbs that every loop fetches
  localparam int ROTATION_PASSED = 1;     // program-store writes carried out while a completion read waits
  localparam int IDLE_PICK_OTHERS = 4;    // requests of two idle threads from a launch to its first request
  localparam int CREDIT_LIMIT = 8;        // response to its credit, which comes with the tag's release three cycles later

  // THREAD STATES
  localparam int FREE = 0;
  localparam int RUNNING = 1;
  localparam int ENDED = 2;

  // EXPECTATION KINDS
  localparam int EXPECT_THREAD = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_STATUS = 2;

  // PROGRAM-STORE MAP
  localparam int PC_INDEPENDENT = 256;
  localparam int PC_CHASE = 272;
  localparam int PC_CHASE_CHAIN = 288;
  localparam int PC_BUSY = 304;
  localparam int PC_TWO_FIELD = 320;
  localparam int PC_END_LINE = 336;
  localparam int PC_END_PAIR = 344;
  localparam int PC_END_FIELD_B = 352;
  localparam int PC_END_DRAIN = 360;
  localparam int PC_LOOP_EXIT = 368;
  localparam int PC_BACKGROUND = 384;
  localparam int PC_KEEP = 392;
  localparam int PC_COMPARE = 400;
  localparam int PC_CHAIN_BARE = 408;
  localparam int PC_WAKE_IN_X = 416;
  localparam int PC_NO_FIELD = 424;
  localparam int PC_WAKE_IN_F = 432;
  localparam int PC_TWO_WAKE = 440;
  localparam int PC_WRONG_GUESS = 448;
  localparam int PC_PARTNER = 464;
  localparam int PC_PAIR_CHASE = 472;
  localparam int PC_SCRATCH = 500;

  // PROGRAM IDENTIFIERS
  localparam int PROGRAM_INDEPENDENT = 0;
  localparam int PROGRAM_CHASE = 1;
  localparam int PROGRAM_CHASE_CHAIN = 2;
  localparam int PROGRAM_BUSY = 3;
  localparam int PROGRAM_TWO_FIELD = 4;
  localparam int PROGRAM_END_LINE = 5;
  localparam int PROGRAM_END_PAIR = 6;
  localparam int PROGRAM_END_FIELD_B = 7;
  localparam int PROGRAM_END_DRAIN = 8;
  localparam int PROGRAM_LOOP_EXIT = 9;
  localparam int PROGRAM_BACKGROUND = 10;
  localparam int PROGRAM_LOOPER = 11;
  localparam int PROGRAM_KEEP = 12;
  localparam int PROGRAM_COMPARE = 13;
  localparam int PROGRAM_CHAIN_BARE = 14;
  localparam int PROGRAM_WAKE_IN_X = 15;
  localparam int PROGRAM_NO_FIELD = 16;
  localparam int PROGRAM_WAKE_IN_F = 17;
  localparam int PROGRAM_TWO_WAKE = 18;
  localparam int PROGRAM_WRONG_GUESS = 19;
  localparam int PROGRAM_PARTNER = 20;
  localparam int PROGRAM_PAIR_CHASE = 21;

  // RECORD TYPES
  typedef struct {
    int           kind;
    int           thread;
    int           status;
    int           hops;
    logic [63:0]  value;
    bit           line;
    logic [255:0] line_data;
    bit           ready;
    longint       ready_cycle;
    bit           core_lost;      // a core reset came while it was pending
    bit           host_lost;      // a host reset came while it was ready or its packet was in flight
    bit           value_unchecked;
    int           stray_low;
    int           stray_high;     // strays counted when a core reset came, or -1
    int           bad;
    int           serial;
  } expectation_t;

  typedef struct {
    int           kind;
    int           thread;
    int           register_index;
    int           pc;
    int           budget;
    int           cookie;
    logic [63:0]  value;
    int           program_id;
    bit           first_taken;
    bit           taken;
    bit           dropped;
    longint       first_taken_cycle;
    longint       taken_cycle;
    longint       taken_host;      // host clock of the model when taken
    longint       deadline;        // host clock by which its slot must have come
  } packet_record_t;

  typedef struct {
    int           address;
    logic [127:0] word;
    int           serial;
    bit           certain;
  } store_write_t;

  typedef struct {
    longint       cycle;
    bit           counted;        // grants made on due responses may still be held
    bit           aged;           // within NUM_TAGS cycles after a read reached NUM_TAGS - 1 cycles
    bit           full;           // NUM_TAGS reads outstanding at an edge up to DEPENDENT_LIMIT cycles after it
  } response_hit_t;

  typedef struct {
    longint       released;
    longint       requested;
    int           thread;
    int           verb;
  } open_request_t;

  // ---------------------------------------------------------------------------
  // PROGRAMS

  function automatic verb_t field_verb(int register_a, int offset, int field_a_register, int field_a_offset, int field_a_size);
    verb_t verb;
    verb = blank_verb();
    verb.register_a = register_a;
    verb.offset = 32'(offset);
    verb.field_a = 1;
    verb.field_a_register = field_a_register;
    verb.field_a_offset = field_a_offset;
    verb.field_a_size = field_a_size;
    verb.reserved = 4'($urandom);
    return verb;
  endfunction

  function automatic void add_field_b(ref verb_t verb, input int register_index, int offset, int size);
    verb.field_b = 1;
    verb.field_b_register = register_index;
    verb.field_b_offset = offset;
    verb.field_b_size = size;
  endfunction

  function automatic void add_compare(ref verb_t verb, input int register_b, int compare, int immediate, int target);
    verb.register_b = register_b;
    verb.compare = compare;
    verb.compare_value = 32'(immediate);
    verb.target = target;
  endfunction

  // One-field verbs on a base in r4, with length and compare operands in r5 and r6.
  function automatic void build_independent(int base, ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = field_verb(4, 'h000, 0, 0, 8);
    verbs.push_back(v);
    v = field_verb(4, 'h100, 1, 5, 3);
    v.register_b = 5;
    v.length_from_b = 1;
    verbs.push_back(v);
    v = field_verb(4, -'h40, 2, 30, 8);
    v.length = 32;
    add_compare(v, 6, COMPARE_LESS, 'h4000_0000, base + 4);
    verbs.push_back(v);
    v = field_verb(4, 'h200, 3, 16, 1);
    v.length = 16;
    verbs.push_back(v);
    v = field_verb(4, 'h300, 0, 24, 4);
    v.length = 128;
    add_compare(v, 6, COMPARE_GREATER_EQUAL, 'h1000_0000, base + 6);
    verbs.push_back(v);
    v = field_verb(4, 'h400, 1, 1, 2);
    add_compare(v, 6, COMPARE_EQUAL, 'h1234, base + 0);
    verbs.push_back(v);
    v = field_verb(4, 'h500, 2, 9, 5);
    add_compare(v, 6, COMPARE_NOT_EQUAL, 0, base + 7);
    verbs.push_back(v);
    v = field_verb(4, 'h600, 3, 31, 8);
    add_compare(v, 6, COMPARE_ALWAYS, 0, base + 0);
    verbs.push_back(v);
  endfunction

  // Every verb takes its base, length or compare operand from the verb before it.
  function automatic void build_chase(int base, bit chain, ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = field_verb(0, 'h100, 1, 0, 8);
    add_field_b(v, 5, 8, 2);
    verbs.push_back(v);
    v = field_verb(1, 'h40, 2, 3, 8);
    add_field_b(v, 6, 12, 1);
    v.register_b = 5;
    v.length_from_b = 1;
    verbs.push_back(v);
    v = field_verb(2, -'h80, 3, 20, 7);
    add_field_b(v, 4, 27, 8);
    add_compare(v, 6, COMPARE_LESS, 'h80, base + 4);
    verbs.push_back(v);
    v = field_verb(3, 'h200, 1, 1, 8);
    add_field_b(v, 5, 30, 2);
    verbs.push_back(v);
    v = field_verb(4, 'h10, 2, 9, 8);
    add_field_b(v, 7, 17, 4);
    v.register_b = 5;
    v.length_from_b = 1;
    verbs.push_back(v);
    v = field_verb(2, 'h30, 1, 5, 8);
    add_field_b(v, 5, 2, 2);
    add_compare(v, 0, COMPARE_ALWAYS, 0, base + 1);
    verbs.push_back(v);
    foreach (verbs[i])
      verbs[i].chain = chain;
  endfunction

  // Three reads in flight, then verbs that depend on the latest and the oldest.
  function automatic void build_busy(int base, ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    verbs.push_back(field_verb(0, 'h0, 1, 0, 8));
    v = field_verb(0, 'h40, 2, 4, 8);
    add_field_b(v, 4, 6, 2);
    verbs.push_back(v);
    verbs.push_back(field_verb(0, 'h80, 3, 8, 8));
    v = blank_verb();
    v.register_a = 3;
    v.offset = 'h10;
    add_field_b(v, 5, 11, 1);
    verbs.push_back(v);
    v = field_verb(1, 'h20, 1, 13, 8);
    v.register_b = 4;
    v.length_from_b = 1;
    verbs.push_back(v);
    v = field_verb(2, 'h28, 2, 2, 6);
    add_compare(v, 5, COMPARE_GREATER_EQUAL, 'h40, base + 0);
    verbs.push_back(v);
    v = field_verb(0, 'h300, 3, 17, 8);
    add_compare(v, 0, COMPARE_ALWAYS, 0, base + 0);
    verbs.push_back(v);
  endfunction

  // Two fields per verb; every operand was written two or more verbs earlier.
  function automatic void build_two_field(int base, ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    for (int i = 0; i < 8; i++) begin
      v = field_verb(i % 4, 'h80 * i + 8, i % 4, (5 * i) % 32, 1 + (i % 8));
      add_field_b(v, 4 + (i % 4), (11 * i + 3) % 32, 8 - (i % 8));
      v.register_b = 4 + ((i + 1) % 4);
      if (i % 2 == 0)
        v.length_from_b = 1;
      else
        v.length = 16'(32 + i);
      if (i == 3)
        add_compare(v, 4 + ((i + 1) % 4), COMPARE_GREATER_EQUAL, 'h8000_0000, base + 5);
      if (i == 5)
        add_compare(v, 4 + ((i + 1) % 4), COMPARE_NOT_EQUAL, 0, base + 6);
      if (i == 7)
        add_compare(v, 4 + ((i + 1) % 4), COMPARE_ALWAYS, 0, base + 0);
      verbs.push_back(v);
    end
  endfunction

  function automatic void build_end_line(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = field_verb(0, 'h700, 2, 3, 8);
    v.end_flag = 1;
    v.line = 1;
    verbs.push_back(v);
  endfunction

  function automatic void build_end_pair(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = field_verb(0, 'h800, 1, 0, 8);
    v.chain = 1;
    verbs.push_back(v);
    v = field_verb(1, 'h18, 2, 12, 5);
    add_field_b(v, 5, 20, 8);
    v.end_flag = 1;
    verbs.push_back(v);
  endfunction

  function automatic void build_end_field_b(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    verbs.push_back(field_verb(0, 'h900, 1, 6, 8));
    v = blank_verb();
    v.register_a = 0;
    v.offset = 'h940;
    add_field_b(v, 6, 25, 8);
    v.end_flag = 1;
    v.line = 1;
    verbs.push_back(v);
  endfunction

  function automatic void build_end_drain(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    verbs.push_back(field_verb(0, 'hA00, 1, 0, 8));
    verbs.push_back(field_verb(0, 'hA40, 2, 8, 8));
    verbs.push_back(field_verb(0, 'hA80, 3, 16, 8));
    v = blank_verb();
    v.register_a = 0;
    v.offset = 'hAC0;
    v.end_flag = 1;
    verbs.push_back(v);
  endfunction

  function automatic void build_loop_exit(int base, ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = field_verb(0, 'hB00, 1, 0, 8);
    add_field_b(v, 4, 7, 1);
    v.chain = 1;
    verbs.push_back(v);
    v = field_verb(1, 'h8, 2, 16, 8);
    add_field_b(v, 5, 3, 2);
    add_compare(v, 4, COMPARE_LESS, 32, base + 3);
    verbs.push_back(v);
    v = field_verb(2, 'h18, 1, 8, 8);
    add_field_b(v, 4, 13, 1);
    add_compare(v, 0, COMPARE_ALWAYS, 0, base + 1);
    v.chain = 1;
    verbs.push_back(v);
    v = field_verb(1, 'h28, 3, 4, 5);
    add_field_b(v, 6, 0, 3);
    v.end_flag = 1;
    v.line = 1;
    verbs.push_back(v);
  endfunction

  function automatic void build_background(int base, ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = field_verb(0, 'hC00, 1, 0, 8);
    add_field_b(v, 5, 4, 2);
    verbs.push_back(v);
    verbs.push_back(field_verb(1, 'h8, 2, 1, 4));
    v = field_verb(0, 'hC40, 3, 2, 2);
    v.register_b = 5;
    v.length_from_b = 1;
    add_compare(v, 5, COMPARE_ALWAYS, 0, base);
    verbs.push_back(v);
  endfunction

  // A retired thread's registers stay for its next launch.
  function automatic void build_keep(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = field_verb(2, 'h70, 3, 5, 8);
    v.register_b = 5;
    v.length_from_b = 1;
    v.end_flag = 1;
    verbs.push_back(v);
  endfunction

  // Every compare kind against one immediate, with r0 as register B, so the
  // path through the end verbs shows each outcome in the request addresses.
  function automatic void build_compare(int base, logic [31:0] immediate, ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    for (int i = 0; i < 8; i++) begin
      v = blank_verb();
      v.offset = 32'('h100 + 'h40 * i);
      case (i)
        0: add_compare(v, 0, COMPARE_EQUAL, immediate, base + 7);
        1: add_compare(v, 0, COMPARE_LESS, immediate + 1, base + 7);
        2: add_compare(v, 0, COMPARE_NOT_EQUAL, immediate, base + 4);
        4: add_compare(v, 0, COMPARE_GREATER_EQUAL, immediate + 1, base + 6);
        default: v.end_flag = 1;
      endcase
      verbs.push_back(v);
    end
  endfunction

  // Chain verbs without fields and with field B alone, each followed by a verb
  // that must wait for the chain verb's response.
  function automatic void build_chain_bare(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = blank_verb();
    v.offset = 'h1100;
    v.chain = 1;
    verbs.push_back(v);
    v = blank_verb();
    v.offset = 'h1140;
    verbs.push_back(v);
    v = blank_verb();
    v.offset = 'h1180;
    v.chain = 1;
    add_field_b(v, 6, 9, 4);
    verbs.push_back(v);
    v = field_verb(0, 'h11C0, 2, 17, 8);
    v.end_flag = 1;
    verbs.push_back(v);
  endfunction

  // The first two verbs write r2 and r1. The third reads r2 only and can be in
  // X when the response for r1 is looked up, and the last reads r1.
  function automatic void build_wake_in_x(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    verbs.push_back(field_verb(0, 'h1200, 2, 4, 8));
    verbs.push_back(field_verb(0, 'h1240, 1, 12, 8));
    v = blank_verb();
    v.register_a = 2;
    v.offset = 'h10;
    verbs.push_back(v);
    v = blank_verb();
    v.register_a = 1;
    v.offset = 'h20;
    v.end_flag = 1;
    verbs.push_back(v);
  endfunction

  // The first two verbs write r2 and r1. The third reads r2 and can be in F
  // when the response for r1 is looked up. The fourth touches neither, so
  // that response gives the thread nothing to wait for, and the last reads r1.
  function automatic void build_wake_in_f(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    verbs.push_back(field_verb(0, 'h1400, 2, 4, 8));
    verbs.push_back(field_verb(0, 'h1440, 1, 12, 8));
    v = blank_verb();
    v.register_a = 2;
    v.offset = 'h10;
    verbs.push_back(v);
    v = blank_verb();
    v.register_a = 0;
    v.offset = 'h30;
    verbs.push_back(v);
    v = blank_verb();
    v.register_a = 1;
    v.offset = 'h20;
    v.end_flag = 1;
    verbs.push_back(v);
  endfunction

  // The first three verbs write r2, r1 and r5. The fourth reads r2 only and
  // can be in F or X when the response for r1 is looked up. The last reads r1
  // and takes its length from r5, so it needs both responses.
  function automatic void build_two_wake(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    verbs.push_back(field_verb(0, 'h1600, 2, 4, 8));
    verbs.push_back(field_verb(0, 'h1640, 1, 12, 8));
    v = blank_verb();
    v.offset = 'h1680;
    add_field_b(v, 5, 20, 2);
    verbs.push_back(v);
    v = blank_verb();
    v.register_a = 2;
    v.offset = 'h10;
    verbs.push_back(v);
    v = blank_verb();
    v.register_a = 1;
    v.register_b = 5;
    v.length_from_b = 1;
    v.offset = 'h20;
    v.end_flag = 1;
    verbs.push_back(v);
  endfunction

  // The first two verbs write r2 and r1. The third reads r2 and branches
  // forward when r0 is not zero, so the block assumes the verb after it,
  // which reads r2 only. The target reads r1.
  function automatic void build_wrong_guess(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    verbs.push_back(field_verb(0, 'h1800, 2, 4, 8));
    verbs.push_back(field_verb(0, 'h1840, 1, 12, 8));
    v = blank_verb();
    v.register_a = 2;
    v.offset = 'h10;
    add_compare(v, 0, COMPARE_NOT_EQUAL, 0, PC_WRONG_GUESS + 5);
    verbs.push_back(v);
    v = blank_verb();
    v.register_a = 2;
    v.offset = 'h30;
    v.end_flag = 1;
    verbs.push_back(v);
    v = blank_verb();
    v.offset = 'h40;
    v.end_flag = 1;
    verbs.push_back(v);
    v = blank_verb();
    v.register_a = 1;
    v.offset = 'h20;
    v.end_flag = 1;
    verbs.push_back(v);
  endfunction

  // Two verbs write r3 and r6, and three verbs without fields then loop, so
  // that a verb picked twice in a row shows as a repeated address.
  function automatic void build_partner(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    verbs.push_back(field_verb(0, 'h1a00, 3, 4, 8));
    v = blank_verb();
    v.offset = 'h1a40;
    add_field_b(v, 6, 8, 8);
    verbs.push_back(v);
    for (int i = 0; i < 3; i++) begin
      v = blank_verb();
      v.offset = 32'('h10 * (i + 1));
      add_compare(v, 0, COMPARE_ALWAYS, 0, PC_PARTNER + 2 + (i + 1) % 3);
      verbs.push_back(v);
    end
  endfunction

  // One verb without fields that branches to itself, so the thread is always
  // eligible and never woken.
  function automatic void build_no_field(int base, ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    v = blank_verb();
    v.offset = 'h1300;
    add_compare(v, 0, COMPARE_ALWAYS, 0, base);
    verbs.push_back(v);
  endfunction

  // Two verbs that read r1, write it from bytes 0 to 7 of the line and
  // branch to each other, so that every verb waits for the read before it.
  function automatic void build_pair_chase(ref verb_t verbs [$]);
    verb_t v;
    verbs.delete();
    for (int i = 0; i < 2; i++) begin
      v = field_verb(1, 'h40 * (i + 1), 1, 0, 8);
      add_compare(v, 0, COMPARE_ALWAYS, 0, PC_PAIR_CHASE + 1 - i);
      verbs.push_back(v);
    end
  endfunction

  function automatic verb_t looper_verb(int i);
    verb_t v;
    v = field_verb(4, 'h40 * i, i % 4, (7 * i) % 32, 1 + (i % 8));
    v.length = 16'(8 + i);
    if (i % 16 == 5)
      add_compare(v, 5, COMPARE_LESS, 'h8000, i + 2);
    if (i == 255)
      add_compare(v, 5, COMPARE_ALWAYS, 0, 0);
    return v;
  endfunction

  function automatic int program_pc(int program_id);
    case (program_id)
      PROGRAM_INDEPENDENT: return PC_INDEPENDENT;
      PROGRAM_CHASE:       return PC_CHASE;
      PROGRAM_CHASE_CHAIN: return PC_CHASE_CHAIN;
      PROGRAM_BUSY:        return PC_BUSY;
      PROGRAM_TWO_FIELD:   return PC_TWO_FIELD;
      PROGRAM_END_LINE:    return PC_END_LINE;
      PROGRAM_END_PAIR:    return PC_END_PAIR;
      PROGRAM_END_FIELD_B: return PC_END_FIELD_B;
      PROGRAM_END_DRAIN:   return PC_END_DRAIN;
      PROGRAM_LOOP_EXIT:   return PC_LOOP_EXIT;
      PROGRAM_BACKGROUND:  return PC_BACKGROUND;
      PROGRAM_KEEP:        return PC_KEEP;
      PROGRAM_COMPARE:     return PC_COMPARE;
      PROGRAM_CHAIN_BARE:  return PC_CHAIN_BARE;
      PROGRAM_WAKE_IN_X:   return PC_WAKE_IN_X;
      PROGRAM_NO_FIELD:    return PC_NO_FIELD;
      PROGRAM_WAKE_IN_F:   return PC_WAKE_IN_F;
      PROGRAM_TWO_WAKE:    return PC_TWO_WAKE;
      PROGRAM_WRONG_GUESS: return PC_WRONG_GUESS;
      PROGRAM_PARTNER:     return PC_PARTNER;
      PROGRAM_PAIR_CHASE:  return PC_PAIR_CHASE;
      default:             return 0;
    endcase
  endfunction


  function automatic bit program_loops_forever(int program_id);
    return program_id == PROGRAM_INDEPENDENT || program_id == PROGRAM_CHASE || program_id == PROGRAM_CHASE_CHAIN ||
           program_id == PROGRAM_BUSY || program_id == PROGRAM_TWO_FIELD || program_id == PROGRAM_BACKGROUND ||
           program_id == PROGRAM_LOOPER || program_id == PROGRAM_NO_FIELD || program_id == PROGRAM_PAIR_CHASE;
  endfunction


  // FAILURE
  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

endpackage
