-- Framer, accept and buffer manager, one rule firing per core clock edge

const
  RING : 8;                    -- ring words, 2048 in the chip
  ACKIDS : 2;                  -- enough to tell the expected ackID from another
  MIN_LENGTH : 4;              -- header, count, one sample column, CRC
  MAX_LENGTH : 5;
  PENDING : 4;                 -- reference answers not yet given by the pipeline

  -- Plan hazards, each set true by a variant in the makefile
  BASE_AT_SOP : false;         -- take the write base at the start symbol
  HEADER_EARLY : false;        -- write column 0 before the fit is known

type
  pointer_t : 0..2*RING-1;     -- word address with the wrap bit
  word_t : 0..RING-1;
  ackid_t : 0..ACKIDS-1;
  length_t : MIN_LENGTH..MAX_LENGTH;
  position_t : 0..MAX_LENGTH-1;
  value_t : 0..1;              -- ackID, length or CRC verdict, by position
  owner_t : enum { STALE, WRITTEN, COMMITTED };

  column_t : enum { NONE, SOP, DATA, STOMP, RFR, LREQ, BAD };
  reset_t : enum { RUN, LINK_RESET, PLAY_RESET };
  state_t : enum { NORMAL, RETRY_STOPPED, ERROR_STOPPED };
  answer_kind_t : enum { ACC, RTY, NACC, LRESP };

  packet_t : record
    ackid_known : boolean;
    ackid : ackid_t;
    length_known : boolean;
    length : length_t;
    discard : boolean;         -- started in a stopped state
    fit : boolean;
    base : pointer_t;
  end;

  answer_t : record
    kind : answer_kind_t;
    ackid : ackid_t;
    cause : 0..5;
  end;

  committed_t : record
    start : pointer_t;
    finish : pointer_t;
  end;

var
  -- deskew output register (edge 0)
  column : column_t;
  column_value : value_t;

  -- framer
  in_packet : boolean;
  position : position_t;
  packet : packet_t;
  held_valid : boolean;        -- column waiting for its write
  held_address : pointer_t;

  -- verdict register (edge 1)
  verdict : column_t;          -- DATA stands for a complete packet
  verdict_cut : boolean;       -- a packet ended with this verdict
  verdict_packet : packet_t;
  verdict_crc_ok : boolean;

  -- accept and buffer manager (edge 2)
  state : state_t;
  expected : ackid_t;
  committed : pointer_t;
  speculative : pointer_t;
  read : pointer_t;

  -- ghost: ring contents, packets awaiting playout, reference answers
  owner : array [word_t] of owner_t;
  queue : array [0..1] of committed_t;
  queue_count : 0..2;
  reference_state : state_t;
  reference_expected : ackid_t;
  reference_in_packet : boolean;
  reference_position : position_t;
  reference_packet : packet_t;
  pending : array [0..PENDING-1] of answer_t;
  pending_count : 0..PENDING;
  accepted_now : boolean;
  link_reset_done : boolean;

-- Ring arithmetic

function word_of(address : pointer_t) : word_t;
begin
  return address % RING;
end;

function advance(address : pointer_t; count : 0..MAX_LENGTH) : pointer_t;
begin
  return (address + count) % (2 * RING);
end;

function used_words(first : pointer_t; last : pointer_t) : 0..2*RING-1;
begin
  return (last + 2 * RING - first) % (2 * RING);
end;

procedure clear_packet(var p : packet_t);
begin
  undefine p;
  p.ackid_known := false;
  p.length_known := false;
end;

-- Ring writes, never into a committed word that is not yet played
procedure write_word(address : pointer_t);
begin
  assert owner[word_of(address)] != COMMITTED "write into unplayed committed data";
  owner[word_of(address)] := WRITTEN;
end;

-- Words written by an earlier packet that was not accepted become stale
procedure forget_written();
begin
  for w : word_t do
    if owner[w] = WRITTEN then
      owner[w] := STALE;
    end;
  end;
end;

-- Reference: every column decided at once, in column order

procedure expect_answer(kind : answer_kind_t; ackid : ackid_t; cause : 0..5);
begin
  assert pending_count < PENDING "reference answers overflow";
  pending[pending_count].kind := kind;
  pending[pending_count].ackid := ackid;
  pending[pending_count].cause := cause;
  pending_count := pending_count + 1;
end;

function reference_ackid() : ackid_t;
begin
  if reference_packet.ackid_known then
    return reference_packet.ackid;
  end;
  return reference_expected;
end;

procedure reference_end_packet();
begin
  reference_in_packet := false;
  undefine reference_position;
  clear_packet(reference_packet);
end;

procedure reference_column(kind : column_t; value : value_t; fit : boolean);
begin
  switch kind
  case NONE:

  case SOP:
    if reference_in_packet then
      if reference_state = NORMAL & !reference_packet.discard then
        expect_answer(NACC, reference_ackid(), 5);
        reference_state := ERROR_STOPPED;
      end;
    end;
    reference_in_packet := true;
    reference_position := 0;
    clear_packet(reference_packet);
    reference_packet.discard := false;

  case DATA:
    if reference_in_packet then
      if reference_position = 0 then
        reference_packet.ackid_known := true;
        reference_packet.ackid := value;
        reference_packet.discard := reference_state != NORMAL;
      elsif reference_position = 1 then
        reference_packet.length_known := true;
        reference_packet.length := MIN_LENGTH + value;
      end;

      if reference_packet.length_known & reference_position = reference_packet.length - 1 then
        if reference_state = NORMAL & !reference_packet.discard then
          if value != 0 then
            expect_answer(NACC, reference_packet.ackid, 4);
            reference_state := ERROR_STOPPED;
          elsif reference_packet.ackid != reference_expected then
            expect_answer(NACC, reference_packet.ackid, 1);
            reference_state := ERROR_STOPPED;
          elsif !fit then
            expect_answer(RTY, reference_packet.ackid, 0);
            reference_state := RETRY_STOPPED;
          else
            expect_answer(ACC, reference_packet.ackid, 0);
            reference_expected := (reference_expected + 1) % ACKIDS;
          end;
        end;
        reference_end_packet();
      else
        reference_position := reference_position + 1;
      end;
    end;

  case STOMP:
    if reference_in_packet then
      if reference_state = NORMAL & !reference_packet.discard then
        expect_answer(RTY, reference_ackid(), 0);
        reference_state := RETRY_STOPPED;
      end;
      reference_end_packet();
    end;

  case RFR:
    if reference_state = RETRY_STOPPED then
      reference_state := NORMAL;
    end;
    reference_end_packet();

  case LREQ:
    expect_answer(LRESP, reference_expected, 0);
    reference_state := NORMAL;
    reference_end_packet();

  case BAD:
    if reference_state = NORMAL then
      expect_answer(NACC, reference_expected, 2);
      reference_state := ERROR_STOPPED;
    end;
    reference_end_packet();
  end;
end;

-- The pipeline's answer must be the reference's next one
procedure give_answer(kind : answer_kind_t; ackid : ackid_t; cause : 0..5);
begin
  assert pending_count > 0 "answer the reference does not give";
  assert pending[0].kind = kind & pending[0].ackid = ackid & pending[0].cause = cause
    "answer differs from the reference";
  for i : 0..PENDING-2 do
    pending[i] := pending[i+1];
  end;
  undefine pending[PENDING-1];
  pending_count := pending_count - 1;
end;

-- Accept: decision at edge 2

procedure commit(p : packet_t);
var address : pointer_t;
begin
  assert p.base = committed "packet does not start at the committed pointer";
  address := p.base;
  for i : 0..MAX_LENGTH-1 do
    if i < p.length then
      assert owner[word_of(address)] = WRITTEN "committed word not written by the packet";
      owner[word_of(address)] := COMMITTED;
      address := advance(address, 1);
    end;
  end;
  assert queue_count < 2 "more committed packets than the ring holds";
  queue[queue_count].start := p.base;
  queue[queue_count].finish := address;
  queue_count := queue_count + 1;
  committed := address;
  accepted_now := true;
end;

function verdict_ackid(old_expected : ackid_t) : ackid_t;
begin
  if verdict_packet.ackid_known then
    return verdict_packet.ackid;
  end;
  return old_expected;
end;

procedure accept(old_state : state_t; old_expected : ackid_t; old_committed : pointer_t);
var stopped : boolean;
begin
  stopped := old_state != NORMAL | (verdict_cut & verdict_packet.discard);

  switch verdict
  case NONE:

  case DATA:
    if stopped then
    elsif !verdict_crc_ok then
      give_answer(NACC, verdict_packet.ackid, 4);
      state := ERROR_STOPPED;
    elsif verdict_packet.ackid != old_expected then
      give_answer(NACC, verdict_packet.ackid, 1);
      state := ERROR_STOPPED;
    elsif !verdict_packet.fit then
      give_answer(RTY, verdict_packet.ackid, 0);
      state := RETRY_STOPPED;
    else
      give_answer(ACC, verdict_packet.ackid, 0);
      commit(verdict_packet);
      expected := (old_expected + 1) % ACKIDS;
    end;

  case SOP:
    if !stopped then
      give_answer(NACC, verdict_ackid(old_expected), 5);
      state := ERROR_STOPPED;
    end;

  case STOMP:
    if !stopped then
      give_answer(RTY, verdict_ackid(old_expected), 0);
      state := RETRY_STOPPED;
    end;

  case RFR:
    if old_state = RETRY_STOPPED then
      state := NORMAL;
    end;

  case LREQ:
    give_answer(LRESP, old_expected, 0);
    state := NORMAL;

  case BAD:
    if old_state = NORMAL then
      give_answer(NACC, old_expected, 2);
      state := ERROR_STOPPED;
    end;
  end;

  -- every packet end other than accepted returns the write pointer
  if verdict_cut & committed = old_committed then
    speculative := old_committed;
  end;
  if committed != old_committed then
    speculative := committed;
  end;
end;

-- Framer: column to verdict at edge 1

procedure set_verdict(kind : column_t);
begin
  verdict := kind;
  verdict_cut := in_packet;
  if in_packet then
    verdict_packet := packet;
  end;
end;

procedure framer(old_state : state_t; old_committed : pointer_t; old_read : pointer_t;
                 fit_blocked : boolean);
var writing : boolean;
begin
  verdict := NONE;
  verdict_cut := false;
  clear_packet(verdict_packet);
  undefine verdict_crc_ok;

  switch column
  case NONE:

  case SOP:
    if in_packet then
      set_verdict(SOP);
    end;
    in_packet := true;
    position := 0;
    clear_packet(packet);
    packet.discard := false;
    if BASE_AT_SOP then
      packet.base := old_committed;
      speculative := old_committed;
    end;

  case DATA:
    if in_packet then
      if position = 0 then
        packet.ackid_known := true;
        packet.ackid := column_value;
        packet.discard := old_state != NORMAL;
        forget_written();
        if !BASE_AT_SOP then
          packet.base := old_committed;
          speculative := old_committed;
        end;
        if HEADER_EARLY & !packet.discard then
          write_word(packet.base);
        end;
      elsif position = 1 then
        packet.length_known := true;
        packet.length := MIN_LENGTH + column_value;
        packet.fit := !fit_blocked &
          packet.length <= RING - used_words(old_read, old_committed);
        if packet.fit & !packet.discard & !HEADER_EARLY then
          write_word(packet.base);
        end;
      end;

      writing := packet.length_known & packet.fit & !packet.discard;
      if writing & position >= 1 then
        held_valid := true;
        held_address := advance(packet.base, position);
        speculative := advance(packet.base, position + 1);
      end;

      if packet.length_known & position = packet.length - 1 then
        set_verdict(DATA);
        verdict_crc_ok := column_value = 0;
        in_packet := false;
        undefine position;
        clear_packet(packet);
      else
        position := position + 1;
      end;
    end;

  case STOMP:
    if in_packet then
      set_verdict(STOMP);
    end;
    in_packet := false;

  case RFR, LREQ, BAD:
    set_verdict(column);
    in_packet := false;
  end;

  if !in_packet then
    undefine position;
    clear_packet(packet);
  end;
end;

-- Playout frees the oldest committed packet once its last sample word is read

procedure play_out();
var address : pointer_t;
begin
  assert queue[0].start = read "playout out of order";
  address := queue[0].start;
  while address != queue[0].finish do
    assert owner[word_of(address)] = COMMITTED "played word not committed";
    owner[word_of(address)] := STALE;
    address := advance(address, 1);
  end;
  read := queue[0].finish;
  queue[0] := queue[1];
  undefine queue[1];
  queue_count := queue_count - 1;
end;

procedure drop_queue();
begin
  for w : word_t do
    if owner[w] = COMMITTED then
      owner[w] := STALE;
    end;
  end;
  undefine queue;
  queue_count := 0;
  read := committed;
end;

-- Column values that mean something at the reference's position

function useful(kind : column_t; value : value_t) : boolean;
begin
  if kind != DATA | !reference_in_packet then
    return value = 0;
  end;
  if reference_position = 0 then
    return true;
  end;
  if reference_position = 1 then
    return value < 2;
  end;
  if reference_packet.length_known & reference_position = reference_packet.length - 1 then
    return value < 2;
  end;
  return value = 0;
end;

procedure reset_link();
begin
  column := NONE;
  undefine column_value;
  in_packet := false;
  undefine position;
  clear_packet(packet);
  held_valid := false;
  undefine held_address;
  verdict := NONE;
  verdict_cut := false;
  clear_packet(verdict_packet);
  undefine verdict_crc_ok;
  state := NORMAL;
  committed := 0;
  speculative := 0;
  read := 0;
  for w : word_t do
    owner[w] := STALE;
  end;
  undefine queue;
  queue_count := 0;

  -- the reference follows the chip, which keeps its expected ackID
  reference_state := NORMAL;
  reference_expected := expected;
  reference_end_packet();
  undefine pending;
  pending_count := 0;
end;

ruleset kind : column_t; value : value_t; free : boolean; reset : reset_t do
  rule "core clock edge"
    useful(kind, value) &
    (!free | (queue_count > 0 & reset = RUN)) &
    (reset != LINK_RESET | (!link_reset_done & kind = NONE))
  ==>
  var old_state : state_t;
  var old_expected : ackid_t;
  var old_committed : pointer_t;
  var old_read : pointer_t;
  var held_write : boolean;
  begin
    accepted_now := false;
    if reset = LINK_RESET then
      link_reset_done := true;
      reset_link();
    else
      old_state := state;
      old_expected := expected;
      old_committed := committed;
      old_read := read;

      -- the column held last edge goes to its bank now
      held_write := held_valid;
      if held_write then
        write_word(held_address);
        held_valid := false;
        undefine held_address;
      end;

      accept(old_state, old_expected, old_committed);
      framer(old_state, old_committed, old_read, reset = PLAY_RESET);

      column := kind;
      if kind = DATA | kind = SOP then
        column_value := value;
      else
        undefine column_value;
      end;
      reference_column(kind, value, packet.length_known & packet.fit);

      if free then
        play_out();
      end;
      if reset = PLAY_RESET then
        drop_queue();
      end;
    end;
  end;
end;

startstate
begin
  expected := 0;
  link_reset_done := false;
  accepted_now := false;
  reset_link();
end;

invariant "pointers in order"
  used_words(read, committed) <= RING &
  used_words(committed, speculative) <= RING - used_words(read, committed);

-- The short packet's header is taken in the edge after the previous packet's decision
cover "header meets the previous decision"
  accepted_now & column = DATA & reference_in_packet & reference_position = 1;

liveness "a packet can be accepted"
  accepted_now;
