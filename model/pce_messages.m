-- Hairstreak-PCE link messages

const
  NODE_COUNT: 2;
  STRIPE_COUNT: 1;
  UPDATES_PER_NODE: 2;
  UPDATE_COUNT: 4;
  LOCAL_RECORDS: 2;
  PEER_RECORDS: 2;
  PEER_STAGING_BEATS: 2;
  MAX_BEATS: 2;
  LINK_DEPTH: 4;
  ANSWER_DEPTH: 2;
  NOTICES_PER_FLIT: 2;
  SEQ_MODULUS: 8;
  SEQ_START: 6;
  MAX_DEATHS: 1;
  MAX_FAULTS: 2;
  MAX_CRC_FAILURES: 1;
  REQUEST_COUNT_MODULUS: 4;

type
  Node: 0..NODE_COUNT - 1;
  Stripe: 0..STRIPE_COUNT - 1;
  UpdateId: 0..UPDATE_COUNT - 1;
  LocalRecord: 0..LOCAL_RECORDS - 1;
  PeerRecord: 0..PEER_RECORDS - 1;
  Beats: 1..MAX_BEATS;
  StagingUse: 0..PEER_STAGING_BEATS;
  Seq: 0..SEQ_MODULUS - 1;
  LinkCount: 0..LINK_DEPTH;
  AnswerCount: 0..ANSWER_DEPTH;
  NoticeCount: 0..NOTICES_PER_FLIT;
  IssueCount: 0..UPDATES_PER_NODE;
  RequestCount: 0..REQUEST_COUNT_MODULUS - 1;

  MessageKind: enum { HEADER, DELTA, ANSWER, COMMIT, RESYNC_REQUEST, RESYNC_ANSWER };
  AnswerKind: enum { NO_ANSWER, ACK, NACK };
  Reason: enum { LOST, BUSY, NO_SPACE, CRC };
  Mode: enum { WAITING, RUNNING, SOLO, DEAD };
  LocalState: enum { L_FREE, L_UNSENT, L_SENDING, L_SENT, L_ACKED, L_DRAINING, L_DONE };
  PeerState: enum { P_FREE, P_PENDING, P_CONFIRMED, P_REPLAY };

  Answer: record
    kind: AnswerKind;
    reason: Reason;
    localRecord: LocalRecord;
    peerRecord: PeerRecord;
    seq: Seq;
  end;

  Message: record
    kind: MessageKind;
    stripe: Stripe;
    seq: Seq;
    beats: Beats;
    senderRecord: LocalRecord;
    update: UpdateId;
    requestCount: RequestCount;
    noticeCount: NoticeCount;
    notice: array [0..NOTICES_PER_FLIT - 1] of PeerRecord;
    answer: Answer;
  end;

  Link: record
    count: LinkCount;
    slot: array [0..LINK_DEPTH - 1] of Message;
  end;

  Local: record
    state: LocalState;
    stripe: Stripe;
    seq: Seq;
    seqValid: boolean;
    beats: Beats;
    update: UpdateId;
    peerRecord: PeerRecord;
    lostHere: boolean;
    refused: boolean;
    withoutNotice: boolean;
    parityDone: boolean;
  end;

  Peer: record
    state: PeerState;
    stripe: Stripe;
    seq: Seq;
    beats: Beats;
    senderRecord: LocalRecord;
    update: UpdateId;
  end;

  StagingEntry: record
    owner: 0..LOCAL_RECORDS + PEER_RECORDS;
    beats: Beats;
    freed: boolean;
  end;

  Staging: record
    count: StagingUse;
    entry: array [0..PEER_STAGING_BEATS - 1] of StagingEntry;
  end;

  Engine: record
    mode: Mode;
    needRequest: boolean;
    needAnswer: boolean;
    answerRequestCount: RequestCount;
    lastSeq: Seq;
    issued: IssueCount;
    local: array [LocalRecord] of Local;
    peer: array [PeerRecord] of Peer;
    noticeCount: 0..LOCAL_RECORDS;
    notice: array [0..LOCAL_RECORDS - 1] of LocalRecord;
    answerCount: AnswerCount;
    answer: array [0..ANSWER_DEPTH - 1] of Answer;
    rxActive: boolean;
    rxAccepted: boolean;
    rxRecord: PeerRecord;
    ring: Staging;
    mirror: Staging;
  end;

  ParityRecord: record
    valid: boolean;
    seq: Seq;
  end;

var
  engine: array [Node] of Engine;
  ringRequestCount: array [Node] of RequestCount;
  link: array [Node] of Link;
  updateStripe: array [UpdateId] of Stripe;
  accepted: array [UpdateId] of boolean;
  appliedCount: array [UpdateId] of 0..2;
  parityRecord: array [Stripe] of array [Node] of ParityRecord;
  resets: 0..MAX_FAULTS;
  deaths: 0..MAX_DEATHS;
  crcFailures: 0..MAX_CRC_FAILURES;
  faultsOpen: boolean;
  faultSeen: boolean;

-- Serial arithmetic

-- Serial order; numbers half the modulus apart are in no order and count as tied
function seqLess(a: Seq; b: Seq): boolean;
var distance: 0..SEQ_MODULUS - 1;
begin
  distance := (b + SEQ_MODULUS - a) % SEQ_MODULUS;
  return distance >= 1 & distance < SEQ_MODULUS / 2;
end;

function seqTied(a: Seq; b: Seq): boolean;
begin
  return a = b | (b + SEQ_MODULUS - a) % SEQ_MODULUS = SEQ_MODULUS / 2;
end;

-- The counter's larger; of two numbers half the modulus apart, the one in the upper half
function seqMax(a: Seq; b: Seq): Seq;
begin
  if seqLess(a, b) | (seqTied(a, b) & b >= SEQ_MODULUS / 2) then
    return b;
  end;
  return a;
end;

function originOf(u: UpdateId): Node;
begin
  return u / UPDATES_PER_NODE;
end;

function alive(n: Node): boolean;
begin
  return engine[n].mode != DEAD;
end;

-- Copies of an update

function localCopy(u: UpdateId): boolean;
var n: Node;
begin
  n := originOf(u);
  return alive(n) & exists l: LocalRecord do
    engine[n].local[l].state != L_FREE & engine[n].local[l].update = u
  end;
end;

function peerCopy(u: UpdateId): boolean;
var n: Node;
begin
  n := 1 - originOf(u);
  return alive(n) & exists p: PeerRecord do
    (engine[n].peer[p].state = P_CONFIRMED | engine[n].peer[p].state = P_REPLAY)
    & engine[n].peer[p].update = u
  end;
end;

function exposed(u: UpdateId): boolean;
begin
  return accepted[u] & appliedCount[u] = 0;
end;

-- Link queues

procedure transmit(n: Node; m: Message);
begin
  if alive(1 - n) then
    assert link[n].count < LINK_DEPTH "link model overflow";
    link[n].slot[link[n].count] := m;
    link[n].count := link[n].count + 1;
  end;
end;

function linkRoom(n: Node): boolean;
begin
  return link[n].count < LINK_DEPTH;
end;

procedure popLink(n: Node);
begin
  for i: 0..LINK_DEPTH - 2 do
    if i + 1 < link[n].count then
      link[n].slot[i] := link[n].slot[i + 1];
    end;
  end;
  link[n].count := link[n].count - 1;
  undefine link[n].slot[link[n].count];
end;

function blankMessage(kind: MessageKind): Message;
var m: Message;
begin
  undefine m;
  m.kind := kind;
  m.noticeCount := 0;
  m.answer.kind := NO_ANSWER;
  return m;
end;

-- Peer staging ring and its mirror

function stagingUsed(s: Staging): 0..PEER_STAGING_BEATS * MAX_BEATS;
var total: 0..PEER_STAGING_BEATS * MAX_BEATS;
begin
  total := 0;
  for i: 0..PEER_STAGING_BEATS - 1 do
    if i < s.count then
      total := total + s.entry[i].beats;
    end;
  end;
  return total;
end;

procedure stagingAppend(var s: Staging; owner: 0..LOCAL_RECORDS + PEER_RECORDS; beats: Beats);
begin
  assert s.count < PEER_STAGING_BEATS "staging model overflow";
  s.entry[s.count].owner := owner;
  s.entry[s.count].beats := beats;
  s.entry[s.count].freed := false;
  s.count := s.count + 1;
end;

procedure stagingRemoveAt(var s: Staging; index: 0..PEER_STAGING_BEATS - 1);
begin
  for i: 0..PEER_STAGING_BEATS - 2 do
    if i >= index & i + 1 < s.count then
      s.entry[i] := s.entry[i + 1];
    end;
  end;
  s.count := s.count - 1;
  undefine s.entry[s.count];
end;

procedure stagingGiveBack(var s: Staging; owner: 0..LOCAL_RECORDS + PEER_RECORDS; mustBeNewest: boolean);
var found: boolean;
begin
  found := false;
  for i: 0..PEER_STAGING_BEATS - 1 do
    if !found & i < s.count then
      if s.entry[i].owner = owner & !s.entry[i].freed then
        assert !mustBeNewest | i = s.count - 1 "refused prepare is not the newest allocation";
        stagingRemoveAt(s, i);
        found := true;
      end;
    end;
  end;
  assert found "staging allocation missing";
end;

procedure stagingFree(var s: Staging; owner: 0..LOCAL_RECORDS + PEER_RECORDS);
var found: boolean;
begin
  found := false;
  for i: 0..PEER_STAGING_BEATS - 1 do
    if !found & i < s.count then
      if s.entry[i].owner = owner & !s.entry[i].freed then
        s.entry[i].freed := true;
        found := true;
      end;
    end;
  end;
  assert found "staging allocation missing";
  while s.count > 0 & s.entry[0].freed do
    stagingRemoveAt(s, 0);
  end;
end;

-- Answers and notices

procedure queueAnswer(n: Node; kind: AnswerKind; reason: Reason; localRecord: LocalRecord; peerRecord: PeerRecord; seq: Seq);
var a: Answer;
begin
  undefine a;
  a.kind := kind;
  if kind = NACK then
    a.reason := reason;
  else
    a.peerRecord := peerRecord;
  end;
  a.localRecord := localRecord;
  a.seq := seq;
  assert engine[n].answerCount < ANSWER_DEPTH "answer queue overflow";
  engine[n].answer[engine[n].answerCount] := a;
  engine[n].answerCount := engine[n].answerCount + 1;
end;

function popAnswer(n: Node): Answer;
var a: Answer;
begin
  a := engine[n].answer[0];
  if engine[n].answerCount > 1 then
    engine[n].answer[0] := engine[n].answer[1];
  end;
  engine[n].answerCount := engine[n].answerCount - 1;
  undefine engine[n].answer[engine[n].answerCount];
  return a;
end;

-- Freeing records

procedure freeLocal(n: Node; l: LocalRecord);
var u: UpdateId;
begin
  u := engine[n].local[l].update;
  undefine engine[n].local[l];
  engine[n].local[l].state := L_FREE;
  if exposed(u) & !localCopy(u) & !peerCopy(u) then
    error "protocol dropped the last copy of an accepted update";
  end;
end;

procedure freePeer(n: Node; p: PeerRecord);
var u: UpdateId; wasCopy: boolean;
begin
  u := engine[n].peer[p].update;
  wasCopy := engine[n].peer[p].state != P_PENDING;
  undefine engine[n].peer[p];
  engine[n].peer[p].state := P_FREE;
  if wasCopy & exposed(u) & !localCopy(u) & !peerCopy(u) then
    error "protocol dropped the last copy of an accepted update";
  end;
end;

-- Send a commit notice

procedure noticeLeft(n: Node);
var l: LocalRecord;
begin
  l := engine[n].notice[0];
  for i: 0..LOCAL_RECORDS - 2 do
    if i + 1 < engine[n].noticeCount then
      engine[n].notice[i] := engine[n].notice[i + 1];
    end;
  end;
  engine[n].noticeCount := engine[n].noticeCount - 1;
  undefine engine[n].notice[engine[n].noticeCount];
  stagingFree(engine[n].mirror, l);
  freeLocal(n, l);
end;

-- Parity path

procedure applyToParity(n: Node; u: UpdateId; s: Stripe; seq: Seq; replay: boolean);
var origin: Node;
begin
  origin := originOf(u);
  if replay & parityRecord[s][origin].valid & parityRecord[s][origin].seq = seq then
    return;
  end;
  for earlier: UpdateId do
    if originOf(earlier) = origin & earlier < u & updateStripe[earlier] = s
       & earlier < origin * UPDATES_PER_NODE + engine[origin].issued then
      if exposed(earlier) & (localCopy(earlier) | peerCopy(earlier)) then
        error "updates of one stripe applied out of order";
      end;
    end;
  end;
  assert appliedCount[u] < 2 "update applied twice";
  appliedCount[u] := appliedCount[u] + 1;
  parityRecord[s][origin].valid := true;
  parityRecord[s][origin].seq := seq;
end;

-- Faults

procedure checkFaultLoss(n: Node);
begin
  for u: UpdateId do
    if exposed(u) & !faultSeen then
      if (originOf(u) = n & !peerCopy(u)) | (originOf(u) != n & !localCopy(u)) then
        if localCopy(u) | peerCopy(u) then
          error "a single fault lost an accepted update";
        end;
      end;
    end;
  end;
end;

procedure clearEngine(n: Node);
begin
  for l: LocalRecord do
    undefine engine[n].local[l];
    engine[n].local[l].state := L_FREE;
  end;
  for p: PeerRecord do
    undefine engine[n].peer[p];
    engine[n].peer[p].state := P_FREE;
  end;
  engine[n].noticeCount := 0;
  undefine engine[n].notice;
  engine[n].answerCount := 0;
  undefine engine[n].answer;
  engine[n].rxActive := false;
  undefine engine[n].rxAccepted;
  undefine engine[n].rxRecord;
  engine[n].ring.count := 0;
  undefine engine[n].ring.entry;
  engine[n].mirror.count := 0;
  undefine engine[n].mirror.entry;
  engine[n].needRequest := false;
  engine[n].needAnswer := false;
  undefine engine[n].answerRequestCount;
end;

-- Lock lookup

function peerOnStripe(n: Node; s: Stripe): boolean;
begin
  return exists p: PeerRecord do
    engine[n].peer[p].state != P_FREE & engine[n].peer[p].stripe = s
  end;
end;

function localOnStripe(n: Node; s: Stripe): boolean;
begin
  return exists l: LocalRecord do
    engine[n].local[l].state != L_FREE & engine[n].local[l].stripe = s
  end;
end;

-- Receive a prepare header

procedure receiveAnswer(n: Node; a: Answer);
var l: LocalRecord;
begin
  l := a.localRecord;
  if engine[n].local[l].state = L_SENDING & a.kind = NACK & (a.reason = LOST | a.reason = BUSY) then
    stagingGiveBack(engine[n].mirror, l, false);
    engine[n].local[l].refused := true;
    return;
  end;
  if engine[n].local[l].state != L_SENT then
    error "answer for a record that is not waiting";
  end;
  if !engine[n].local[l].seqValid | engine[n].local[l].seq != a.seq then
    error "answer with a wrong sequence number";
  end;
  if a.kind = ACK then
    assert !engine[n].local[l].lostHere "both crossed prepares acknowledged";
    engine[n].local[l].state := L_ACKED;
    engine[n].local[l].peerRecord := a.peerRecord;
  else
    if a.reason = NO_SPACE then
      error "NACK (no space) to a conforming sender";
    end;
    stagingGiveBack(engine[n].mirror, l, false);
    engine[n].local[l].state := L_UNSENT;
    engine[n].local[l].lostHere := false;
  end;
end;

procedure receiveNotice(n: Node; p: PeerRecord);
begin
  if engine[n].peer[p].state != P_CONFIRMED then
    error "commit notice for a record that is not confirmed";
  end;
  assert appliedCount[engine[n].peer[p].update] > 0 "notice before the update was applied";
  stagingFree(engine[n].ring, LOCAL_RECORDS + p);
  freePeer(n, p);
end;

procedure receiveHeader(n: Node; m: Message);
var
  refuse: boolean;
  reason: Reason;
  slot: PeerRecord;
  haveSlot: boolean;
begin
  for i: 0..NOTICES_PER_FLIT - 1 do
    if i < m.noticeCount then
      receiveNotice(n, m.notice[i]);
    end;
  end;
  if m.answer.kind != NO_ANSWER then
    receiveAnswer(n, m.answer);
  end;
  if engine[n].rxActive then
    error "header inside a prepare";
  end;
  engine[n].lastSeq := seqMax(engine[n].lastSeq, m.seq);

  -- Resolve against the lock
  refuse := false;
  for p: PeerRecord do
    if engine[n].peer[p].state != P_FREE & engine[n].peer[p].stripe = m.stripe then
      if engine[n].peer[p].state != P_PENDING then
        error "NACK (busy) against a conforming peer";
      end;
      refuse := true;
      reason := BUSY;
    end;
  end;
  for l: LocalRecord do
    if engine[n].local[l].state != L_FREE & engine[n].local[l].stripe = m.stripe then
      switch engine[n].local[l].state
      case L_SENDING, L_SENT:
        if seqLess(m.seq, engine[n].local[l].seq)
           | (seqTied(m.seq, engine[n].local[l].seq) & 1 - n < n) then
          engine[n].local[l].lostHere := true;
        else
          refuse := true;
          reason := LOST;
        end;
      case L_ACKED, L_DRAINING, L_DONE:
        refuse := true;
        reason := BUSY;
      else
      end;
    end;
  end;

  -- Allocate record and staging
  if !refuse then
    haveSlot := false;
    for p: PeerRecord do
      if !haveSlot & engine[n].peer[p].state = P_FREE then
        slot := p;
        haveSlot := true;
      end;
    end;
    if !haveSlot | stagingUsed(engine[n].ring) + m.beats > PEER_STAGING_BEATS then
      error "NACK (no space) to a conforming sender";
    end;
    engine[n].peer[slot].state := P_PENDING;
    engine[n].peer[slot].stripe := m.stripe;
    engine[n].peer[slot].seq := m.seq;
    engine[n].peer[slot].beats := m.beats;
    engine[n].peer[slot].senderRecord := m.senderRecord;
    engine[n].peer[slot].update := m.update;
    stagingAppend(engine[n].ring, LOCAL_RECORDS + slot, m.beats);
    engine[n].rxRecord := slot;
  else
    queueAnswer(n, NACK, reason, m.senderRecord, 0, m.seq);
  end;
  engine[n].rxActive := true;
  engine[n].rxAccepted := !refuse;
end;

-- Delta CRC result

procedure deltaResult(n: Node; good: boolean);
var p: PeerRecord;
begin
  if !engine[n].rxActive then
    error "delta flit outside a prepare";
  end;
  if engine[n].rxAccepted then
    p := engine[n].rxRecord;
    if good then
      engine[n].peer[p].state := P_CONFIRMED;
      accepted[engine[n].peer[p].update] := true;
      queueAnswer(n, ACK, CRC, engine[n].peer[p].senderRecord, p, engine[n].peer[p].seq);
    else
      queueAnswer(n, NACK, CRC, engine[n].peer[p].senderRecord, 0, engine[n].peer[p].seq);
      stagingGiveBack(engine[n].ring, LOCAL_RECORDS + p, true);
      freePeer(n, p);
    end;
  end;
  engine[n].rxActive := false;
  undefine engine[n].rxAccepted;
  undefine engine[n].rxRecord;
end;

-- RESYNC request from the peer

procedure receiveRequest(n: Node; token: RequestCount);
begin
  -- Drop a partial prepare
  if engine[n].rxActive & engine[n].rxAccepted then
    stagingGiveBack(engine[n].ring, LOCAL_RECORDS + engine[n].rxRecord, true);
    freePeer(n, engine[n].rxRecord);
  end;
  engine[n].rxActive := false;
  undefine engine[n].rxAccepted;
  undefine engine[n].rxRecord;

  -- Replay acknowledged peer transactions
  for p: PeerRecord do
    if engine[n].peer[p].state = P_CONFIRMED then
      engine[n].peer[p].state := P_REPLAY;
    end;
  end;

  -- Return own transactions to unsent
  for l: LocalRecord do
    switch engine[n].local[l].state
    case L_SENDING, L_SENT, L_ACKED:
      engine[n].local[l].state := L_UNSENT;
      engine[n].local[l].seqValid := false;
      undefine engine[n].local[l].seq;
      undefine engine[n].local[l].peerRecord;
      engine[n].local[l].lostHere := false;
    case L_UNSENT:
      engine[n].local[l].seqValid := false;
      undefine engine[n].local[l].seq;
      engine[n].local[l].lostHere := false;
    case L_DRAINING:
      engine[n].local[l].withoutNotice := true;
      undefine engine[n].local[l].peerRecord;
    else
    end;
  end;

  -- Drop queued notices and answers
  while engine[n].noticeCount > 0 do
    noticeLeft(n);
  end;
  engine[n].answerCount := 0;
  undefine engine[n].answer;
  engine[n].mirror.count := 0;
  undefine engine[n].mirror.entry;
  engine[n].needAnswer := true;
  engine[n].answerRequestCount := token;
end;

-- Initial state

startstate "both engines running"
begin
  for n: Node do
    engine[n].mode := RUNNING;
    engine[n].lastSeq := SEQ_START;
    engine[n].issued := 0;
    ringRequestCount[n] := 0;
    clearEngine(n);
    link[n].count := 0;
    undefine link[n].slot;
  end;
  undefine updateStripe;
  for u: UpdateId do
    accepted[u] := false;
    appliedCount[u] := 0;
  end;
  for s: Stripe do
    for n: Node do
      parityRecord[s][n].valid := false;
      undefine parityRecord[s][n].seq;
    end;
  end;
  resets := 0;
  deaths := 0;
  crcFailures := 0;
  faultsOpen := true;
  faultSeen := false;
end;

-- Rules per engine

ruleset n: Node do

  ruleset s: Stripe do
    rule "host write"
      (engine[n].mode = RUNNING | engine[n].mode = SOLO)
      & engine[n].issued < UPDATES_PER_NODE
      & !localOnStripe(n, s)
      & exists l: LocalRecord do engine[n].local[l].state = L_FREE end
    ==>
    var u: UpdateId; done: boolean; b: Beats;
    begin
      u := n * UPDATES_PER_NODE + engine[n].issued;

      -- Give the first update of each node two beats
      b := (engine[n].issued = 0) ? MAX_BEATS : 1;
      engine[n].issued := engine[n].issued + 1;
      updateStripe[u] := s;
      done := false;
      for l: LocalRecord do
        if !done & engine[n].local[l].state = L_FREE then
          done := true;
          engine[n].local[l].stripe := s;
          engine[n].local[l].beats := b;
          engine[n].local[l].update := u;
          engine[n].local[l].seqValid := false;
          engine[n].local[l].lostHere := false;
          engine[n].local[l].refused := false;
          engine[n].local[l].withoutNotice := false;
          engine[n].local[l].parityDone := false;
          if engine[n].mode = SOLO then
            engine[n].local[l].state := L_ACKED;
            engine[n].local[l].withoutNotice := true;
            engine[n].lastSeq := (engine[n].lastSeq + 1) % SEQ_MODULUS;
            engine[n].local[l].seq := engine[n].lastSeq;
            engine[n].local[l].seqValid := true;
            accepted[u] := true;
          else
            engine[n].local[l].state := L_UNSENT;
          end;
        end;
      end;
    end;
  end;

  rule "send RESYNC request"
    engine[n].mode = WAITING & engine[n].needRequest & linkRoom(n)
  ==>
  var m: Message;
  begin
    ringRequestCount[n] := (ringRequestCount[n] + 1) % REQUEST_COUNT_MODULUS;
    m := blankMessage(RESYNC_REQUEST);
    m.requestCount := ringRequestCount[n];
    m.seq := engine[n].lastSeq;
    transmit(n, m);
    engine[n].needRequest := false;
  end;

  rule "send RESYNC answer"
    (engine[n].mode = RUNNING | engine[n].mode = WAITING)
    & !engine[n].needRequest & engine[n].needAnswer & linkRoom(n)
    & engine[n].ring.count = 0
  ==>
  var m: Message;
  begin
    m := blankMessage(RESYNC_ANSWER);
    m.seq := engine[n].lastSeq;
    m.requestCount := engine[n].answerRequestCount;
    transmit(n, m);
    engine[n].needAnswer := false;
    undefine engine[n].answerRequestCount;
  end;

  rule "send answer flit"
    engine[n].mode = RUNNING & !engine[n].needAnswer
    & engine[n].answerCount > 0 & linkRoom(n)
  ==>
  var m: Message;
  begin
    m := blankMessage(ANSWER);
    m.answer := popAnswer(n);
    transmit(n, m);
  end;

  rule "send COMMIT flit"
    engine[n].mode = RUNNING & !engine[n].needAnswer
    & engine[n].noticeCount > 0 & linkRoom(n)
  ==>
  var m: Message;
  begin
    m := blankMessage(COMMIT);
    while engine[n].noticeCount > 0 & m.noticeCount < NOTICES_PER_FLIT do
      m.notice[m.noticeCount] := engine[n].local[engine[n].notice[0]].peerRecord;
      m.noticeCount := m.noticeCount + 1;
      noticeLeft(n);
    end;
    transmit(n, m);
  end;

  ruleset l: LocalRecord do

    rule "send prepare header"
      engine[n].mode = RUNNING & !engine[n].needAnswer & linkRoom(n)
      & engine[n].local[l].state = L_UNSENT
      & !peerOnStripe(n, engine[n].local[l].stripe)
      & !(exists k: LocalRecord do engine[n].local[k].state = L_SENDING end)
      & stagingUsed(engine[n].mirror) + engine[n].local[l].beats <= PEER_STAGING_BEATS
    ==>
    var m: Message;
    begin
      if !engine[n].local[l].seqValid then
        engine[n].lastSeq := (engine[n].lastSeq + 1) % SEQ_MODULUS;
        engine[n].local[l].seq := engine[n].lastSeq;
        engine[n].local[l].seqValid := true;
      end;
      m := blankMessage(HEADER);

      -- Notices leave ahead of the prepare
      while engine[n].noticeCount > 0 & m.noticeCount < NOTICES_PER_FLIT do
        m.notice[m.noticeCount] := engine[n].local[engine[n].notice[0]].peerRecord;
        m.noticeCount := m.noticeCount + 1;
        noticeLeft(n);
      end;
      if engine[n].answerCount > 0 then
        m.answer := popAnswer(n);
      end;
      m.stripe := engine[n].local[l].stripe;
      m.seq := engine[n].local[l].seq;
      m.beats := engine[n].local[l].beats;
      m.senderRecord := l;
      m.update := engine[n].local[l].update;
      transmit(n, m);
      stagingAppend(engine[n].mirror, l, engine[n].local[l].beats);
      engine[n].local[l].state := L_SENDING;
      engine[n].local[l].lostHere := false;
      engine[n].local[l].refused := false;
    end;

    rule "send delta flits"
      engine[n].mode = RUNNING & !engine[n].needAnswer & linkRoom(n)
      & engine[n].local[l].state = L_SENDING
    ==>
    var m: Message;
    begin
      m := blankMessage(DELTA);
      transmit(n, m);
      if engine[n].local[l].refused then
        engine[n].local[l].state := L_UNSENT;
        engine[n].local[l].lostHere := false;
      else
        engine[n].local[l].state := L_SENT;
      end;
    end;

    -- Drain in acknowledgment order, not in allocation order
    rule "start drain"
      (engine[n].mode = RUNNING | engine[n].mode = SOLO)
      & engine[n].local[l].state = L_ACKED
      & !peerOnStripe(n, engine[n].local[l].stripe)
    ==>
    begin
      engine[n].local[l].state := L_DRAINING;
    end;

    rule "parity path applies local update"
      engine[n].mode != DEAD & engine[n].mode != WAITING
      & engine[n].local[l].state = L_DRAINING & !engine[n].local[l].parityDone
    ==>
    begin
      applyToParity(n, engine[n].local[l].update, engine[n].local[l].stripe,
                    engine[n].local[l].seq, false);
      engine[n].local[l].parityDone := true;
    end;

    rule "pu_done"
      engine[n].mode != DEAD
      & engine[n].local[l].state = L_DRAINING & engine[n].local[l].parityDone
    ==>
    begin
      if engine[n].local[l].withoutNotice | engine[n].mode = SOLO then
        freeLocal(n, l);
      else
        engine[n].local[l].state := L_DONE;
        engine[n].notice[engine[n].noticeCount] := l;
        engine[n].noticeCount := engine[n].noticeCount + 1;
      end;
    end;
  end;

  ruleset p: PeerRecord do
    rule "replay peer transaction"
      engine[n].mode != DEAD & engine[n].peer[p].state = P_REPLAY
    ==>
    begin
      applyToParity(n, engine[n].peer[p].update, engine[n].peer[p].stripe,
                    engine[n].peer[p].seq, true);
      stagingFree(engine[n].ring, LOCAL_RECORDS + p);
      freePeer(n, p);
    end;
  end;

  rule "receive flit"
    engine[n].mode != DEAD & link[1 - n].count > 0
    & engine[n].answerCount < ANSWER_DEPTH
  ==>
  var m: Message;
  begin
    m := link[1 - n].slot[0];
    popLink(1 - n);
    switch engine[n].mode
    case SOLO:
    case WAITING:
      if m.kind = RESYNC_REQUEST then
        engine[n].lastSeq := seqMax(engine[n].lastSeq, m.seq);
        receiveRequest(n, m.requestCount);
        engine[n].needRequest := true;
      elsif m.kind = RESYNC_ANSWER & m.requestCount = ringRequestCount[n] then
        engine[n].lastSeq := seqMax(engine[n].lastSeq, m.seq);
        engine[n].mode := RUNNING;
        engine[n].needRequest := false;
      end;
    case RUNNING:
      switch m.kind
      case HEADER:
        receiveHeader(n, m);
      case DELTA:
        deltaResult(n, true);
      case ANSWER:
        receiveAnswer(n, m.answer);
      case COMMIT:
        for i: 0..NOTICES_PER_FLIT - 1 do
          if i < m.noticeCount then
            receiveNotice(n, m.notice[i]);
          end;
        end;
      case RESYNC_REQUEST:
        engine[n].lastSeq := seqMax(engine[n].lastSeq, m.seq);
        receiveRequest(n, m.requestCount);
      case RESYNC_ANSWER:
        error "RESYNC answer while not waiting for one";
      end;
    end;
  end;

  rule "receive delta flits with a CRC error"
    engine[n].mode = RUNNING & faultsOpen & crcFailures < MAX_CRC_FAILURES
    & link[1 - n].count > 0 & link[1 - n].slot[0].kind = DELTA
    & engine[n].rxActive & engine[n].rxAccepted
    & engine[n].answerCount < ANSWER_DEPTH
  ==>
  begin
    popLink(1 - n);
    crcFailures := crcFailures + 1;
    deltaResult(n, false);
  end;

  rule "core reset"
    faultsOpen & resets + deaths < MAX_FAULTS & engine[n].mode != DEAD
  ==>
  begin
    checkFaultLoss(n);
    faultSeen := true;
    resets := resets + 1;
    clearEngine(n);
    engine[n].mode := WAITING;
    engine[n].needRequest := true;
    engine[n].lastSeq := 0;
  end;

  rule "controller dies"
    faultsOpen & deaths < MAX_DEATHS & resets + deaths < MAX_FAULTS
    & engine[n].mode != DEAD & alive(1 - n)
  ==>
  begin
    checkFaultLoss(n);
    faultSeen := true;
    deaths := deaths + 1;
    clearEngine(n);
    engine[n].mode := DEAD;
    undefine engine[n].lastSeq;
    link[1 - n].count := 0;
    undefine link[1 - n].slot;
  end;

  rule "failover command"
    !alive(1 - n) & (engine[n].mode = RUNNING | engine[n].mode = WAITING)
  ==>
  begin
    if engine[n].rxActive & engine[n].rxAccepted then
      stagingGiveBack(engine[n].ring, LOCAL_RECORDS + engine[n].rxRecord, true);
      freePeer(n, engine[n].rxRecord);
    end;
    engine[n].rxActive := false;
    undefine engine[n].rxAccepted;
    undefine engine[n].rxRecord;
    for p: PeerRecord do
      if engine[n].peer[p].state = P_CONFIRMED then
        engine[n].peer[p].state := P_REPLAY;
      elsif engine[n].peer[p].state = P_PENDING then
        stagingGiveBack(engine[n].ring, LOCAL_RECORDS + p, false);
        freePeer(n, p);
      end;
    end;
    for l: LocalRecord do
      switch engine[n].local[l].state
      case L_UNSENT, L_SENDING, L_SENT:
        engine[n].local[l].state := L_ACKED;
        engine[n].local[l].withoutNotice := true;
        if !engine[n].local[l].seqValid then
          engine[n].lastSeq := (engine[n].lastSeq + 1) % SEQ_MODULUS;
          engine[n].local[l].seq := engine[n].lastSeq;
          engine[n].local[l].seqValid := true;
        end;
        accepted[engine[n].local[l].update] := true;
      case L_ACKED, L_DRAINING:
        engine[n].local[l].withoutNotice := true;
      else
      end;
    end;
    while engine[n].noticeCount > 0 do
      noticeLeft(n);
    end;
    engine[n].answerCount := 0;
    undefine engine[n].answer;
    engine[n].mirror.count := 0;
    undefine engine[n].mirror.entry;
    engine[n].needRequest := false;
    engine[n].needAnswer := false;
    engine[n].mode := SOLO;
    link[1 - n].count := 0;
    undefine link[1 - n].slot;
  end;
end;

rule "no further faults"
  faultsOpen
==>
begin
  faultsOpen := false;
end;

-- Quiescence

function quiet(): boolean;
begin
  return !faultsOpen & forall n: Node do
    engine[n].mode = DEAD
    | (engine[n].mode != WAITING & link[1 - n].count = 0
       & !engine[n].needAnswer & engine[n].answerCount = 0 & engine[n].noticeCount = 0
       & (forall l: LocalRecord do engine[n].local[l].state = L_FREE end)
       & (forall p: PeerRecord do engine[n].peer[p].state = P_FREE end))
  end;
end;

rule "idle when quiet"
  quiet()
==>
begin
end;

-- Properties

function committingCount(s: Stripe): 0..NODE_COUNT * (LOCAL_RECORDS + PEER_RECORDS);
var total: 0..NODE_COUNT * (LOCAL_RECORDS + PEER_RECORDS);
begin
  total := 0;
  for n: Node do
    if engine[n].mode != DEAD then
      for l: LocalRecord do
        if engine[n].local[l].state = L_DRAINING & engine[n].local[l].stripe = s then
          total := total + 1;
        end;
      end;
      for p: PeerRecord do
        if engine[n].peer[p].state = P_REPLAY & engine[n].peer[p].stripe = s then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function lockCountsValid(): boolean;
var locals: 0..LOCAL_RECORDS; peers: 0..PEER_RECORDS;
begin
  for n: Node do
    for s: Stripe do
      locals := 0;
      peers := 0;
      for l: LocalRecord do
        if engine[n].local[l].state != L_FREE & engine[n].local[l].stripe = s then
          locals := locals + 1;
        end;
      end;
      for p: PeerRecord do
        if engine[n].peer[p].state != P_FREE & engine[n].peer[p].stripe = s then
          peers := peers + 1;
        end;
      end;
      if locals > 1 | peers > 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "one committing transaction per stripe"
  forall s: Stripe do committingCount(s) <= 1 end;

invariant "one local and one peer transaction per stripe"
  lockCountsValid();

invariant "every update applied at most once"
  forall u: UpdateId do appliedCount[u] <= 1 end;

liveness "every run can finish"
  quiet() & forall u: UpdateId do !exposed(u) | !(localCopy(u) | peerCopy(u)) end;
