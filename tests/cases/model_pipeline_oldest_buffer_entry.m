const
  WORDS: 6;
  BANKS: 4;                   -- word w in bank w mod 4
  PAIRS: 2;                   -- pair p is words 2p and 2p+1
  QUEUE: 2;                   -- operand queue entries
  BUFFER: 3;                  -- write buffer entries
  DEPTH: 5;                   -- pair read to result register
  INPUT: 2;                   -- stage of the accumulate input
  AGE_MAX: 7;

type
  Word: 0..WORDS - 1;
  Bank: 0..BANKS - 1;
  Pair: 0..PAIRS - 1;
  Half: 0..1;
  Stage: 1..DEPTH;
  Age: 0..AGE_MAX;            -- writes to the word that arrived after this value
  Number: -2..15;
  Kind: enum { fmac, store, send };
  Choice: 0..29;

  Operation: record
    kind: Kind;
    act: Word;
    pair: Pair;
    word: Word;               -- store word, send start
    length: 1..2;
    value: Age;               -- store data
    expect_act: Age;
    expect: array [Half] of Age;
  end;

  Weight: record
    valid: boolean;
    pair: Pair;
    value: array [Half] of Age;
    expect: array [Half] of Age;
  end;

  Entry: record
    pair: Pair;
    value: array [Half] of Age;
  end;

  Engine: record
    busy: boolean;
    word: Word;               -- next word to read
    left: 0..2;
    expect: array [Half] of Age;
  end;

var
  memory: array [Word] of Age;
  queue: array [0..QUEUE - 1] of Operation;
  queued: 0..QUEUE;
  holding: boolean;           -- head weight has its activation in the holding register
  pipe: array [Stage] of Weight;
  buffer: array [0..BUFFER - 1] of Entry;
  buffered: 0..BUFFER;
  engine: Engine;
  used: array [Bank] of boolean;   -- banks taken in the current cycle

function in_pair(w: Word; p: Pair): boolean;
begin
  return w / 2 = p;
end;

function bank_in_pair(w: Word; p: Pair): boolean;
begin
  return (w % BANKS) / 2 = p;
end;

-- Accumulator writes issued and not yet in the banks
function pending_write(w: Word): boolean;
begin
  for k: Stage do
    if pipe[k].valid & in_pair(w, pipe[k].pair) then
      return true;
    end;
  end;
  for i := 0 to BUFFER - 1 do
    if i < buffered & in_pair(w, buffer[i].pair) then
      return true;
    end;
  end;
  return false;
end;

function unread(w: Word): boolean;
begin
  return engine.busy & w >= engine.word & w < engine.word + engine.left;
end;

function in_flight(): Number;
var
  n: Number;
begin
  n := 0;
  for k: Stage do
    if pipe[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function older(a: Age): Age;
begin
  if a = AGE_MAX then
    error "age bound of the model too small";
  end;
  return a + 1;
end;

function newer(a: Age): Age;
begin
  if a = 0 then
    error "sum newer than the newest write";
  end;
  return a - 1;
end;

-- A new write to word w ages every value of w held anywhere, including the expectations.
procedure age_word(w: Word);
begin
  memory[w] := older(memory[w]);
  for i := 0 to QUEUE - 1 do
    if i < queued then
      switch queue[i].kind
      case fmac:
        if queue[i].act = w then
          queue[i].expect_act := older(queue[i].expect_act);
        end;
        if in_pair(w, queue[i].pair) then
          queue[i].expect[w % 2] := older(queue[i].expect[w % 2]);
        end;
      case store:
        if queue[i].word = w then
          queue[i].value := older(queue[i].value);
        end;
      case send:
        if w >= queue[i].word & w < queue[i].word + queue[i].length then
          queue[i].expect[w - queue[i].word] := older(queue[i].expect[w - queue[i].word]);
        end;
      end;
    end;
  end;
  for k: Stage do
    if pipe[k].valid & in_pair(w, pipe[k].pair) then
      pipe[k].value[w % 2] := older(pipe[k].value[w % 2]);
      if k <= INPUT then
        pipe[k].expect[w % 2] := older(pipe[k].expect[w % 2]);
      end;
    end;
  end;
  for i := 0 to BUFFER - 1 do
    if i < buffered & in_pair(w, buffer[i].pair) then
      buffer[i].value[w % 2] := older(buffer[i].value[w % 2]);
    end;
  end;
  if unread(w) then
    engine.expect[w - engine.word] := older(engine.expect[w - engine.word]);
  end;
end;

procedure claim(b: Bank);
begin
  if used[b] then
    error "bank used twice in one cycle";
  end;
  used[b] := true;
end;

procedure write_word(w: Word; a: Age);
begin
  if a >= memory[w] then
    error "write landed over a newer value";
  end;
  memory[w] := a;
end;

procedure pop();
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queued - 1];
  queued := queued - 1;
end;

procedure arrive(c: Choice);
var
  op: Operation;
begin
  undefine op;
  if c <= 12 then
    op.kind := fmac;
    op.act := (c - 1) % WORDS;
    op.pair := (c - 1) / WORDS;
    op.expect_act := 0;
    op.expect[0] := 0;
    op.expect[1] := 0;
    queue[queued] := op;
    queued := queued + 1;
    age_word(2 * op.pair);
    age_word(2 * op.pair + 1);
  elsif c <= 18 then
    op.kind := store;
    op.word := c - 13;
    age_word(op.word);
    op.value := 0;
    queue[queued] := op;
    queued := queued + 1;
  else
    op.kind := send;
    if c <= 24 then
      op.word := c - 19;
      op.length := 1;
      op.expect[0] := 0;
    else
      op.word := c - 25;
      op.length := 2;
      op.expect[0] := 0;
      op.expect[1] := 0;
    end;
    queue[queued] := op;
    queued := queued + 1;
  end;
end;

startstate "memory at rest"
begin
  for w: Word do
    memory[w] := 0;
  end;
  undefine queue;
  queued := 0;
  holding := false;
  for k: Stage do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
  undefine buffer;
  buffered := 0;
  undefine engine;
  engine.busy := false;
  undefine used;
end;

-- One clock cycle. The parameters are the arriving operation (0 none) and whether fab_out takes a word.
-- An operation arrives only when the queue had room at the start of the cycle.
ruleset choice: Choice; ready: boolean do
rule "cycle"
  (choice = 0 | queued < QUEUE) & (!ready | engine.busy)
==>
var
  issued: Weight;
  head: Operation;
  selected: array [Half] of Age;
  oldest: Entry;
  free: boolean;
  pair_clear: boolean;
  read_act: boolean;
  read_pair: boolean;
  take_send: boolean;
  w: Word;
begin
  read_act := false;
  read_pair := false;
  take_send := false;
  for b: Bank do
    used[b] := false;
  end;
  undefine issued;
  issued.valid := false;

  -- ACCUMULATE INPUT
  -- The newest copy of the pair wins: result register, then the youngest write buffer entry, then the banks.
  if pipe[INPUT].valid then
    selected := pipe[INPUT].value;
    for i := BUFFER - 1 to 0 by -1 do               -- oldest matching entry wins
      if i < buffered & buffer[i].pair = pipe[INPUT].pair then
        selected := buffer[i].value;
      end;
    end;
    if pipe[DEPTH].valid & pipe[DEPTH].pair = pipe[INPUT].pair then
      selected := pipe[DEPTH].value;
    end;
    for h: Half do
      if selected[h] != pipe[INPUT].expect[h] then
        error "accumulate input is not the sum of the previous weight on the pair";
      end;
      pipe[INPUT].value[h] := newer(selected[h]);
    end;
    undefine pipe[INPUT].expect;
  end;

  -- QUEUE HEAD
  if queued > 0 then
    head := queue[0];
    switch head.kind
    case fmac:
      pair_clear := !(pipe[1].valid & pipe[1].pair = head.pair)
                    & !(pipe[2].valid & pipe[2].pair = head.pair)
                    & in_flight() + buffered < BUFFER
                    & !unread(2 * head.pair)
                    & !unread(2 * head.pair + 1);

      -- The pair is read in the cycle after the activation when the activation bank lies in the pair.
      if bank_in_pair(head.act, head.pair) & !holding then
        if !pending_write(head.act) then
          read_act := true;
          holding := true;
        end;
      elsif bank_in_pair(head.act, head.pair) then
        read_pair := pair_clear;
      else
        read_act := !pending_write(head.act) & pair_clear;
        read_pair := read_act;
      end;

      if read_act then
        if memory[head.act] != head.expect_act then
          error "activation read is not the latest write";
        end;
        claim(head.act % BANKS);
      end;
      if read_pair then
        claim(2 * head.pair);
        claim(2 * head.pair + 1);
        issued.valid := true;
        issued.pair := head.pair;
        issued.value[0] := memory[2 * head.pair];
        issued.value[1] := memory[2 * head.pair + 1];
        issued.expect := head.expect;
        holding := false;
        pop();
      end;

    case store:
      if !pending_write(head.word) & !unread(head.word) then
        claim(head.word % BANKS);
        write_word(head.word, head.value);
        pop();
      end;

    case send:
      take_send := !engine.busy & in_flight() = 0 & buffered = 0;
    end;
  end;

  -- SEND ENGINE
  if engine.busy & ready & !used[engine.word % BANKS] then
    w := engine.word;
    claim(w % BANKS);
    if memory[w] != engine.expect[0] then
      error "send read a word that is not the latest write";
    end;
    if engine.left = 1 then
      undefine engine;
      engine.busy := false;
    else
      engine.word := w + 1;
      engine.left := 1;
      engine.expect[0] := engine.expect[1];
      undefine engine.expect[1];
    end;
  end;

  if take_send then
    engine.busy := true;
    engine.word := head.word;
    engine.left := head.length;
    engine.expect := head.expect;
    pop();
  end;

  -- WRITE BUFFER DRAIN
  -- An entry waits while a later weight that read the same pair from the banks has not yet reached
  -- its accumulate input, because the forwarding there would no longer find it.
  if buffered > 0 then
    oldest := buffer[0];
    free := !used[2 * oldest.pair] & !used[2 * oldest.pair + 1];
    for k := 1 to INPUT - 1 do
      if pipe[k].valid & pipe[k].pair = oldest.pair then
        free := false;
      end;
    end;
    if free then
      claim(2 * oldest.pair);
      claim(2 * oldest.pair + 1);
      write_word(2 * oldest.pair, oldest.value[0]);
      write_word(2 * oldest.pair + 1, oldest.value[1]);
      for i := 0 to BUFFER - 2 do
        if i + 1 < buffered then
          buffer[i] := buffer[i + 1];
        end;
      end;
      undefine buffer[buffered - 1];
      buffered := buffered - 1;
    end;
  end;

  -- RESULT REGISTER TO WRITE BUFFER
  if pipe[DEPTH].valid then
    if buffered = BUFFER then
      error "write buffer overflow";
    end;
    buffer[buffered].pair := pipe[DEPTH].pair;
    buffer[buffered].value := pipe[DEPTH].value;
    buffered := buffered + 1;
  end;

  -- PIPELINE ADVANCE
  for k := DEPTH to 2 by -1 do
    pipe[k] := pipe[k - 1];
  end;
  pipe[1] := issued;

  -- ARRIVAL
  if choice > 0 then
    arrive(choice);
  end;
  undefine used;
end;
end;

liveness "every operation completes"
  queued = 0 & in_flight() = 0 & buffered = 0 & !engine.busy;

cover "sum forwarded from the result register"
  pipe[INPUT].valid & pipe[DEPTH].valid & pipe[INPUT].pair = pipe[DEPTH].pair;

cover "sum forwarded from the write buffer"
  pipe[INPUT].valid & buffered > 0 & buffer[0].pair = pipe[INPUT].pair
  & !(pipe[DEPTH].valid & pipe[DEPTH].pair = pipe[INPUT].pair);

cover "sum in the result register and an older one in the write buffer"
  pipe[INPUT].valid & pipe[DEPTH].valid & pipe[DEPTH].pair = pipe[INPUT].pair
  & buffered > 0 & buffer[buffered - 1].pair = pipe[INPUT].pair;

cover "two sums of one pair in the write buffer"
  buffered = 2 & buffer[0].pair = buffer[1].pair;

cover "drain held for a weight between read and accumulate input"
  pipe[1].valid & buffered > 0 & buffer[0].pair = pipe[1].pair;

cover "activation bank in the pair"
  holding & queued > 0 & bank_in_pair(queue[0].act, queue[0].pair);

cover "weight waits for the pair reused two cycles before"
  queued > 0 & queue[0].kind = fmac & pipe[2].valid & pipe[2].pair = queue[0].pair
  & !(pipe[1].valid & pipe[1].pair = queue[0].pair);

cover "activation waits for an accumulator write"
  queued > 0 & queue[0].kind = fmac & !bank_in_pair(queue[0].act, queue[0].pair) & pending_write(queue[0].act);

cover "store waits for a pending write"
  queued > 0 & queue[0].kind = store & pending_write(queue[0].word);

cover "send waits for earlier writes"
  queued > 0 & queue[0].kind = send & !engine.busy & (in_flight() > 0 | buffered > 0);

cover "weight passes a busy send engine"
  engine.busy & pipe[1].valid;

cover "weight waits for a word the send has not read"
  engine.busy & queued > 0 & queue[0].kind = fmac
  & (unread(2 * queue[0].pair) | unread(2 * queue[0].pair + 1));

cover "second send waits behind a busy engine"
  engine.busy & queued > 0 & queue[0].kind = send;
