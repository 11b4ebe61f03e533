-- Link-level message protocol between the DSP and the chip, with a lossy link

const
  ACKIDS : 4;                  -- 32 in the chip
  WINDOW : 3;                  -- the DSP's window, 31 in the chip
  TAGS : 8;                    -- packet data, sequence number modulo 2 * ACKIDS
  TO_CHIP_SLOTS : 5;           -- window plus one restart and one link-request
  QUEUE_SLOTS : 4;             -- answer queue, window plus one link-response
  TO_DSP_SLOTS : 5;            -- answer queue plus one width status symbol

  -- Plan faults, each set false by a variant in the makefile
  LREQ_ENDS_STOP : true;       -- link-request ends both stopped states
  LINK_RESET_KEEPS_ACKID : true;
  WIDTH_REPEATED : true;       -- width status with every clock compensation

  -- Lane failure and link_reset, switched off to shorten some counterexamples
  EVENTS : true;

type
  ackid_t : 0..ACKIDS-1;
  tag_t : 0..TAGS-1;
  window_t : 0..WINDOW;

  kind_t : enum {
    PKT, STOMPED, BADPKT, RFR, LREQ, BADSYM,
    ACC, RTY, NACC, LRESP, WIDTH
  };

  message_t : record
    kind : kind_t;
    ackid : ackid_t;
    tag : tag_t;
    wide : boolean;
  end;

  chip_state_t : enum { NORMAL, RETRY_STOPPED, ERROR_STOPPED };
  dsp_mode_t : enum { RUN, WAIT_RESPONSE };

var
  to_chip : array [0..TO_CHIP_SLOTS-1] of message_t;
  to_chip_count : 0..TO_CHIP_SLOTS;
  to_dsp : array [0..TO_DSP_SLOTS-1] of message_t;
  to_dsp_count : 0..TO_DSP_SLOTS;

  -- chip
  expected : ackid_t;
  chip_state : chip_state_t;
  chip_wide : boolean;
  width_pending : boolean;

  -- DSP
  dsp_mode : dsp_mode_t;
  base_tag : tag_t;            -- oldest packet not yet released
  in_flight : window_t;        -- packets sent since base (send pointer)
  dsp_wide : boolean;

  -- ghost: packets committed by the chip beyond the DSP's base
  committed_ahead : window_t;

  -- one link_reset per run, so that it cannot hide a deadlock
  link_reset_done : boolean;

-- Channels

procedure push_to_chip(kind : kind_t; ackid : ackid_t; tag : tag_t);
begin
  assert to_chip_count < TO_CHIP_SLOTS "to_chip channel overflow";
  to_chip[to_chip_count].kind := kind;
  undefine to_chip[to_chip_count].ackid;
  undefine to_chip[to_chip_count].tag;
  undefine to_chip[to_chip_count].wide;
  if kind = PKT | kind = STOMPED then
    to_chip[to_chip_count].ackid := ackid;
  end;
  if kind = PKT then
    to_chip[to_chip_count].tag := tag;
  end;
  to_chip_count := to_chip_count + 1;
end;

procedure pop_to_chip();
begin
  for i : 0..TO_CHIP_SLOTS-2 do
    to_chip[i] := to_chip[i+1];
  end;
  undefine to_chip[TO_CHIP_SLOTS-1];
  to_chip_count := to_chip_count - 1;
end;

procedure clear_to_chip();
begin
  undefine to_chip;
  to_chip_count := 0;
end;

function answers_queued() : 0..TO_DSP_SLOTS;
var count : 0..TO_DSP_SLOTS;
begin
  count := 0;
  for i : 0..TO_DSP_SLOTS-1 do
    if i < to_dsp_count then
      if to_dsp[i].kind != WIDTH then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function width_queued() : boolean;
begin
  for i : 0..TO_DSP_SLOTS-1 do
    if i < to_dsp_count then
      if to_dsp[i].kind = WIDTH then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The window must bound the queue: an answer never meets a full queue
procedure push_answer(kind : kind_t; ackid : ackid_t);
begin
  assert answers_queued() < QUEUE_SLOTS "answer queue overflow";
  to_dsp[to_dsp_count].kind := kind;
  to_dsp[to_dsp_count].ackid := ackid;
  undefine to_dsp[to_dsp_count].tag;
  undefine to_dsp[to_dsp_count].wide;
  to_dsp_count := to_dsp_count + 1;
end;

procedure push_width(wide : boolean);
begin
  to_dsp[to_dsp_count].kind := WIDTH;
  undefine to_dsp[to_dsp_count].ackid;
  undefine to_dsp[to_dsp_count].tag;
  to_dsp[to_dsp_count].wide := wide;
  to_dsp_count := to_dsp_count + 1;
end;

procedure pop_to_dsp();
begin
  for i : 0..TO_DSP_SLOTS-2 do
    to_dsp[i] := to_dsp[i+1];
  end;
  undefine to_dsp[TO_DSP_SLOTS-1];
  to_dsp_count := to_dsp_count - 1;
end;

-- Link-reset clears the answer queue, so answers still queued are lost
procedure clear_answers();
var wide : boolean;
var had_width : boolean;
begin
  had_width := width_queued();
  if had_width then
    for i : 0..TO_DSP_SLOTS-1 do
      if i < to_dsp_count then
        if to_dsp[i].kind = WIDTH then
          wide := to_dsp[i].wide;
        end;
      end;
    end;
  end;
  undefine to_dsp;
  to_dsp_count := 0;
  if had_width then
    push_width(wide);
  end;
end;

-- Sequence arithmetic

function ackid_of(tag : tag_t) : ackid_t;
begin
  return tag % ACKIDS;
end;

function tag_plus(tag : tag_t; offset : 0..TAGS) : tag_t;
begin
  return (tag + offset) % TAGS;
end;

function ackid_distance(first : ackid_t; last : ackid_t) : ackid_t;
begin
  return (last + ACKIDS - first) % ACKIDS;
end;

-- DSP

-- A message sent with the wrong width reaches the chip as a bad column
procedure dsp_send(kind : kind_t; ackid : ackid_t; tag : tag_t);
begin
  if dsp_wide = chip_wide then
    push_to_chip(kind, ackid, tag);
  elsif kind = PKT | kind = STOMPED then
    push_to_chip(BADPKT, 0, 0);
  else
    push_to_chip(BADSYM, 0, 0);
  end;
end;

procedure dsp_release();
begin
  assert committed_ahead > 0 "released a packet the chip never committed";
  assert in_flight > 0 "released a packet never sent";
  committed_ahead := committed_ahead - 1;
  in_flight := in_flight - 1;
  base_tag := tag_plus(base_tag, 1);
end;

procedure dsp_resync();
begin
  dsp_send(LREQ, 0, 0);
  dsp_mode := WAIT_RESPONSE;
end;

ruleset cut : boolean do
  rule "dsp sends a packet"
    dsp_mode = RUN & in_flight < WINDOW & to_chip_count < TO_CHIP_SLOTS
  ==>
  var tag : tag_t;
  begin
    tag := tag_plus(base_tag, in_flight);
    if cut then
      -- a stomp ends the packet early; it stays unsent and waits for the retry
      dsp_send(STOMPED, ackid_of(tag), tag);
    else
      dsp_send(PKT, ackid_of(tag), tag);
      in_flight := in_flight + 1;
    end;
  end;
end;

-- The time-out is longer than a round trip, so it expires only on an empty link
rule "dsp time-out"
  to_chip_count = 0 & to_dsp_count = 0 & (in_flight > 0 | dsp_mode = WAIT_RESPONSE)
==>
begin
  dsp_resync();
end;

rule "dsp receives"
  to_dsp_count > 0 & to_chip_count < TO_CHIP_SLOTS
==>
var message : message_t;
var released : ackid_t;
begin
  message := to_dsp[0];
  pop_to_dsp();

  switch message.kind
  case WIDTH:
    dsp_wide := message.wide;

  case ACC:
    if message.ackid = ackid_of(base_tag) & in_flight > 0 then
      dsp_release();
    elsif dsp_mode = RUN then
      dsp_resync();
    end;

  case RTY:
    if dsp_mode = RUN then
      if message.ackid = ackid_of(base_tag) then
        in_flight := 0;
        dsp_send(RFR, 0, 0);
      else
        dsp_resync();
      end;
    end;

  case NACC:
    if dsp_mode = RUN then
      dsp_resync();
    end;

  case LRESP:
    if dsp_mode = WAIT_RESPONSE then
      released := ackid_distance(ackid_of(base_tag), message.ackid);
      assert released <= in_flight "link-response names a packet never sent";
      while released > 0 do
        dsp_release();
        released := released - 1;
      end;
      in_flight := 0;
      dsp_mode := RUN;
    else
      error "link-response without a link-request";
    end;

  else
    error "unexpected message at the DSP";
  end;
end;

-- Chip

procedure chip_commit(tag : tag_t);
begin
  assert tag = tag_plus(base_tag, committed_ahead) "committed out of order or twice";
  assert committed_ahead < WINDOW "committed more than the window";
  committed_ahead := committed_ahead + 1;
  expected := (expected + 1) % ACKIDS;
end;

ruleset fits : boolean do
  rule "chip receives"
    to_chip_count > 0 &
    (!fits | (to_chip[0].kind = PKT & chip_state = NORMAL & to_chip[0].ackid = expected))
  ==>
  var message : message_t;
  begin
    message := to_chip[0];
    pop_to_chip();

    switch message.kind
    case PKT:
      if chip_state = NORMAL then
        if message.ackid != expected then
          push_answer(NACC, message.ackid);
          chip_state := ERROR_STOPPED;
        elsif fits then
          chip_commit(message.tag);
          push_answer(ACC, message.ackid);
        else
          push_answer(RTY, message.ackid);
          chip_state := RETRY_STOPPED;
        end;
      end;

    case STOMPED:
      if chip_state = NORMAL then
        push_answer(RTY, message.ackid);
        chip_state := RETRY_STOPPED;
      end;

    case BADPKT, BADSYM:
      if chip_state = NORMAL then
        push_answer(NACC, expected);
        chip_state := ERROR_STOPPED;
      end;

    case RFR:
      if chip_state = RETRY_STOPPED then
        chip_state := NORMAL;
      end;

    case LREQ:
      push_answer(LRESP, expected);
      if LREQ_ENDS_STOP then
        chip_state := NORMAL;
      end;

    else
      error "unexpected message at the chip";
    end;
  end;
end;

rule "chip sends width status"
  !chip_wide & !width_queued() & to_dsp_count < TO_DSP_SLOTS &
  (WIDTH_REPEATED | width_pending)
==>
begin
  push_width(chip_wide);
  width_pending := false;
end;

-- Events

-- A lane fails for good, the deskew retrains narrow and loses the columns in flight
rule "lane failure"
  EVENTS & chip_wide
==>
begin
  chip_wide := false;
  width_pending := true;
  clear_to_chip();
end;

rule "link_reset"
  EVENTS & !link_reset_done
==>
begin
  link_reset_done := true;
  chip_state := NORMAL;
  if !LINK_RESET_KEEPS_ACKID then
    expected := 0;
  end;
  clear_to_chip();
  clear_answers();
end;

-- Channel faults (a corrupted answer is seen by the DSP as a lost one)

rule "packet path loss"
  to_chip_count > 0
==>
begin
  pop_to_chip();
end;

rule "packet path corruption"
  to_chip_count > 0 & to_chip[0].kind != BADPKT & to_chip[0].kind != BADSYM
==>
begin
  if to_chip[0].kind = PKT | to_chip[0].kind = STOMPED then
    to_chip[0].kind := BADPKT;
  else
    to_chip[0].kind := BADSYM;
  end;
  undefine to_chip[0].ackid;
  undefine to_chip[0].tag;
end;

rule "answer loss"
  to_dsp_count > 0
==>
begin
  pop_to_dsp();
end;

startstate
begin
  undefine to_chip;
  to_chip_count := 0;
  undefine to_dsp;
  to_dsp_count := 0;
  expected := 0;
  chip_state := NORMAL;
  chip_wide := true;
  width_pending := false;
  dsp_mode := RUN;
  base_tag := 0;
  in_flight := 0;
  dsp_wide := true;
  committed_ahead := 0;
  link_reset_done := false;
end;

-- From every state the link can get every sent packet released and be idle again
liveness "link returns to progress"
  dsp_mode = RUN & in_flight = 0 & committed_ahead = 0 & chip_state = NORMAL &
  to_chip_count = 0 & dsp_wide = chip_wide;
