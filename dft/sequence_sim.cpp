// =============================================================================
// sequence_sim.cpp  Sequential fault-parallel grading on test vectors
// =============================================================================

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <thread>
#include <vector>

namespace {

enum Kind { CONST0, CONST1, CONSTX, INPUT, BUF, NOT, AND, OR, XOR, HOLD, PADIO, PADOBS };
enum Step { SET, EDGE, STROBE, SETTLE };

const uint64_t ALL = ~uint64_t(0);
const int LANES = 64;
const int FAULT_LANES = LANES - 1;

inline uint64_t spread(uint64_t word) { return uint64_t(0) - (word & 1); }

// zero bit set where the node is 0, one where it is 1
struct Value {
  uint64_t zero, one;
  bool operator==(const Value& other) const { return zero == other.zero && one == other.one; }
};

struct Sequence {
  int count = 0;
  int depth = 0;
  int threads = 1;
  int first_gate = 0;
  std::vector<int> kind, level, fanin_start, fanin, fanout_start, fanout;

  // flops and their clear pins
  std::vector<int> q, next, reset;
  std::vector<std::vector<int>> members;
  std::vector<int> cleared_start, cleared;
  std::vector<int> flop_of_q;

  // steps of the test
  std::vector<int> step_kind, step_node, step_value;
  std::vector<Value> inputs;

  // faults, packed 63 to a word behind the good machine in lane 0
  std::vector<int> site, stuck;
  std::vector<int> packed;
  std::vector<Value> state;
  std::vector<int> detect_step;
  std::vector<char> diverged;
  int words() const { return std::max(1, int((packed.size() + FAULT_LANES - 1) / FAULT_LANES)); }
};

inline Value evaluate(const Sequence& s, int node, const Value* v) {
  const int* in = &s.fanin[s.fanin_start[node]];
  int width = s.fanin_start[node + 1] - s.fanin_start[node];
  uint64_t z = 0, o = 0;
  switch (s.kind[node]) {
    case CONST0: z = ALL; break;
    case CONST1: o = ALL; break;
    case CONSTX: break;
    case INPUT: return v[node];
    case BUF: return v[in[0]];
    case NOT: z = v[in[0]].one; o = v[in[0]].zero; break;
    case AND:
      o = ALL;
      for (int i = 0; i < width; i++) { z |= v[in[i]].zero; o &= v[in[i]].one; }
      break;
    case OR:
      z = ALL;
      for (int i = 0; i < width; i++) { z &= v[in[i]].zero; o |= v[in[i]].one; }
      break;
    case XOR:
      z = v[in[0]].zero; o = v[in[0]].one;
      for (int i = 1; i < width; i++) {
        uint64_t bz = v[in[i]].zero, bo = v[in[i]].one;
        uint64_t nz = (z & bz) | (o & bo);
        uint64_t no = (z & bo) | (o & bz);
        z = nz; o = no;
      }
      break;
    case HOLD: {
      Value e = v[in[0]], h = v[in[1]], n = v[in[2]];
      o = (e.one & n.one) | (e.zero & h.one) | (h.one & n.one);
      z = (e.one & n.zero) | (e.zero & h.zero) | (h.zero & n.zero);
      break;
    }
    case PADIO: {
      Value e = v[in[0]], c = v[in[1]], d = v[in[2]], x = v[in[3]];
      uint64_t seen = ~v[in[4]].one;
      o = ((d.one & x.one & (e.zero | c.one)) | (d.zero & e.one & c.one)) & seen;
      z = ((d.one & x.zero & (e.zero | c.zero)) | (d.zero & e.one & c.zero)) & seen;
      break;
    }
    case PADOBS:
      o = v[in[0]].one & v[in[1]].one;
      z = v[in[0]].one & v[in[1]].zero;
      break;
  }
  return {z, o};
}

// =============================================================================
// One word of faulty machines
// =============================================================================
struct Machine {
  Sequence& s;
  std::vector<Value> v, force;
  std::vector<char> forced, queued, clear_queued;
  std::vector<std::vector<int>> bucket;
  std::vector<int> sites, clears, captured;
  std::vector<Value> capture;
  int lowest;

  // Past this many queued nodes a settle sweeps every gate in order instead,
  // which is faster in the shift, where about half the logic toggles.
  int scheduled = 0;
  int sweep_limit;
  bool sweep_due = false;

  // results of the current word
  uint64_t valid = 0, detected = 0, diverged = 0;
  int first_step[LANES];
  bool check_good = false;
  std::vector<int> errors, unknowns;

  explicit Machine(Sequence& sequence)
      : s(sequence), v(s.count, Value{0, 0}), force(s.count, Value{0, 0}), forced(s.count, 0),
        queued(s.count, 0), clear_queued(s.q.size(), 0), bucket(s.depth), lowest(s.depth),
        sweep_limit(std::max(1, s.count / 16)) {}

  Value forced_value(int node, Value value) const {
    uint64_t mask = force[node].zero | force[node].one;
    return {(value.zero & ~mask) | force[node].zero, (value.one & ~mask) | force[node].one};
  }

  void store(int node, Value value) {
    if (forced[node]) value = forced_value(node, value);
    if (value == v[node]) return;
    v[node] = value;
    if (!sweep_due) {
      for (int i = s.fanout_start[node]; i < s.fanout_start[node + 1]; i++) {
        int sink = s.fanout[i];
        if (!queued[sink]) {
          queued[sink] = 1;
          bucket[s.level[sink]].push_back(sink);
          lowest = std::min(lowest, s.level[sink]);
          scheduled++;
        }
      }
      sweep_due = scheduled > sweep_limit;
    }
    for (int i = s.cleared_start[node]; i < s.cleared_start[node + 1]; i++) clear(s.cleared[i]);
  }

  void clear(int flop) {
    if (!clear_queued[flop]) {
      clear_queued[flop] = 1;
      clears.push_back(flop);
    }
  }

  void sweep() {
    for (int lv = 0; lv < s.depth; lv++) {
      for (int node : bucket[lv]) queued[node] = 0;
      bucket[lv].clear();
    }
    lowest = s.depth;
    scheduled = 0;
    sweep_due = false;
    for (int node = s.first_gate; node < s.count; node++) {
      Value value = evaluate(s, node, v.data());
      if (forced[node]) value = forced_value(node, value);
      if (value == v[node]) continue;
      v[node] = value;
      for (int i = s.cleared_start[node]; i < s.cleared_start[node + 1]; i++) clear(s.cleared[i]);
    }
  }

  // asynchronous clear: RESET_B at 0 gives 0, unknown gives X unless already 0
  void settle() {
    for (;;) {
      if (sweep_due) {
        sweep();
      } else {
        for (int lv = lowest; lv < s.depth && !sweep_due; lv++) {
          auto& list = bucket[lv];
          size_t i = 0;
          for (; i < list.size() && !sweep_due; i++) {
            int node = list[i];
            queued[node] = 0;
            store(node, evaluate(s, node, v.data()));
          }
          list.erase(list.begin(), list.begin() + i);
        }
        if (sweep_due) continue;
        lowest = s.depth;
        scheduled = 0;
      }
      if (clears.empty()) return;
      std::vector<int> pending;
      pending.swap(clears);
      for (int flop : pending) {
        clear_queued[flop] = 0;
        int node = s.q[flop], pin = s.reset[flop];
        store(node, {v[node].zero | v[pin].zero, v[node].one & v[pin].one});
        diverged |= (v[node].zero ^ spread(v[node].zero)) | (v[node].one ^ spread(v[node].one));
      }
    }
  }

  void load(int word, const std::vector<Value>& inputs) {
    for (int node : sites) {
      forced[node] = 0;
      force[node] = {0, 0};
    }
    sites.clear();
    valid = detected = diverged = 0;
    for (int lane = 0; lane < LANES; lane++) first_step[lane] = -1;
    size_t base = size_t(word) * FAULT_LANES;
    for (int lane = 1; lane < LANES && base + lane - 1 < s.packed.size(); lane++) {
      int fault = s.packed[base + lane - 1];
      int node = s.site[fault];
      uint64_t bit = uint64_t(1) << lane;
      valid |= bit;
      if (s.stuck[fault])
        force[node].one |= bit;
      else
        force[node].zero |= bit;
      if (!forced[node]) sites.push_back(node);
      forced[node] = 1;
    }

    // whole machine from the flop state and the inputs
    const Value* state = &s.state[size_t(word) * s.q.size()];
    for (int node = 0; node < s.first_gate; node++) {
      Value value = inputs[node];
      if (s.kind[node] != INPUT)
        value = evaluate(s, node, v.data());
      else if (s.flop_of_q[node] >= 0)
        value = state[s.flop_of_q[node]];
      v[node] = forced[node] ? forced_value(node, value) : value;
    }
    sweep();
    for (size_t flop = 0; flop < s.q.size(); flop++) clear(int(flop));
    settle();
  }

  void save(int word) {
    Value* state = &s.state[size_t(word) * s.q.size()];
    for (size_t flop = 0; flop < s.q.size(); flop++) state[flop] = v[s.q[flop]];
  }

  // every flop of the groups takes its next state, all from the values before the edge
  void edge(int groups) {
    settle();
    captured.clear();
    capture.clear();
    for (size_t g = 0; g < s.members.size(); g++) {
      if (!((groups >> g) & 1)) continue;
      for (int flop : s.members[g]) {
        captured.push_back(flop);
        capture.push_back(v[s.next[flop]]);
      }
    }
    for (size_t i = 0; i < captured.size(); i++) {
      int flop = captured[i];
      Value value = capture[i];
      diverged |= (value.zero ^ spread(value.zero)) | (value.one ^ spread(value.one));
      store(s.q[flop], value);
      if (v[s.reset[flop]].one != ALL) clear(flop);
    }
  }

  void strobe(int step, int node, int expected) {
    settle();
    uint64_t z = v[node].zero, o = v[node].one;
    diverged |= (z ^ spread(z)) | (o ^ spread(o));
    uint64_t opposite = expected ? z : o;
    if (check_good) {
      if (opposite & 1)
        errors.push_back(step);
      else if (!((z | o) & 1))
        unknowns.push_back(step);
    }
    uint64_t found = opposite & valid & ~detected;
    while (found) {
      int lane = __builtin_ctzll(found);
      first_step[lane] = step;
      found &= found - 1;
    }
    detected |= opposite & valid;
  }

  void run(int begin, int end) {
    for (int step = begin; step < end; step++) {
      int node = s.step_node[step], value = s.step_value[step];
      switch (s.step_kind[step]) {
        case SET:
          store(node, {value == 0 ? ALL : 0, value == 1 ? ALL : 0});
          break;
        case EDGE:
          edge(value);
          break;
        case STROBE:
          strobe(step, node, value);
          break;
        case SETTLE:
          settle();
          break;
      }
    }
    settle();
  }
};

}  // namespace

extern "C" {

// nodes in an order of evaluation, those of level 0 first; group[f] is the clock edge that a flop takes
void* sequence_create(int count, const int* kind, const int* level, const int* fanin_start, const int* fanin,
                      int flops, const int* q, const int* next, const int* reset, const int* group,
                      int threads) {
  Sequence* s = new Sequence;
  s->count = count;
  s->threads = std::max(1, threads);
  s->kind.assign(kind, kind + count);
  s->level.assign(level, level + count);
  s->fanin_start.assign(fanin_start, fanin_start + count + 1);
  s->fanin.assign(fanin, fanin + fanin_start[count]);
  for (int node = 0; node < count; node++) s->depth = std::max(s->depth, level[node] + 1);
  while (s->first_gate < count && level[s->first_gate] == 0) s->first_gate++;

  std::vector<int> degree(count + 1, 0);
  for (int i = 0; i < fanin_start[count]; i++) degree[fanin[i] + 1]++;
  for (int i = 0; i < count; i++) degree[i + 1] += degree[i];
  s->fanout_start = degree;
  s->fanout.assign(fanin_start[count], 0);
  std::vector<int> fill(degree.begin(), degree.end() - 1);
  for (int node = 0; node < count; node++)
    for (int i = fanin_start[node]; i < fanin_start[node + 1]; i++) s->fanout[fill[fanin[i]]++] = node;

  s->q.assign(q, q + flops);
  s->next.assign(next, next + flops);
  s->reset.assign(reset, reset + flops);
  int groups = 0;
  for (int f = 0; f < flops; f++) groups = std::max(groups, group[f] + 1);
  s->members.assign(groups, {});
  for (int f = 0; f < flops; f++) s->members[group[f]].push_back(f);
  s->flop_of_q.assign(count, -1);
  for (int f = 0; f < flops; f++) s->flop_of_q[q[f]] = f;

  std::vector<int> per_pin(count + 1, 0);
  for (int f = 0; f < flops; f++) per_pin[reset[f] + 1]++;
  for (int i = 0; i < count; i++) per_pin[i + 1] += per_pin[i];
  s->cleared_start = per_pin;
  s->cleared.assign(flops, 0);
  std::vector<int> slot(per_pin.begin(), per_pin.end() - 1);
  for (int f = 0; f < flops; f++) s->cleared[slot[reset[f]]++] = f;
  return s;
}

void sequence_free(void* handle) { delete static_cast<Sequence*>(handle); }

// steps: SET node value (0, 1, 2 for X), EDGE groups (bit mask), STROBE node expected, SETTLE
void sequence_steps(void* handle, int steps, const int* kind, const int* node, const int* value) {
  Sequence* s = static_cast<Sequence*>(handle);
  s->step_kind.assign(kind, kind + steps);
  s->step_node.assign(node, node + steps);
  s->step_value.assign(value, value + steps);
  s->inputs.assign(s->count, Value{0, 0});
}

// every flop starts unknown, every fault in lanes 1 to 63 of its word
void sequence_faults(void* handle, int faults, const int* site, const int* stuck) {
  Sequence* s = static_cast<Sequence*>(handle);
  s->site.assign(site, site + faults);
  s->stuck.assign(stuck, stuck + faults);
  s->packed.resize(faults);
  for (int f = 0; f < faults; f++) s->packed[f] = f;
  s->detect_step.assign(faults, -1);
  s->diverged.assign(faults, 0);
  s->state.assign(size_t(s->words()) * s->q.size(), Value{0, 0});
}

// Runs steps [begin, end) on every word, then drops the detected faults and
// repacks the others. Word 0 also checks the good machine: errors and
// unknowns get the steps of definite and unknown compares against an
// expected value, up to capacity each. Returns the faults left.
int sequence_unit(void* handle, int begin, int end, int capacity, int* errors, int* error_count,
                  int* unknowns, int* unknown_count) {
  Sequence* s = static_cast<Sequence*>(handle);
  int words = s->words();
  int workers = std::min(s->threads, words);
  std::vector<Machine*> machines;
  for (int t = 0; t < workers; t++) machines.push_back(new Machine(*s));
  std::vector<std::vector<int>> first(words, std::vector<int>(LANES, -1));
  std::vector<uint64_t> detected(words, 0), diverged(words, 0);
  std::atomic<int> next_word(0);

  auto work = [&](Machine* m) {
    for (int word = next_word++; word < words; word = next_word++) {
      m->check_good = word == 0;
      m->load(word, s->inputs);
      m->run(begin, end);
      m->save(word);
      detected[word] = m->detected;
      diverged[word] = m->diverged & m->valid;
      std::copy(m->first_step, m->first_step + LANES, first[word].begin());
    }
  };
  std::vector<std::thread> pool;
  for (Machine* m : machines) pool.emplace_back(work, m);
  for (auto& thread : pool) thread.join();

  // good machine, from word 0
  for (Machine* m : machines) {
    *error_count += int(m->errors.size());
    *unknown_count += int(m->unknowns.size());
    for (size_t i = 0; i < m->errors.size() && i < size_t(capacity); i++) errors[i] = m->errors[i];
    for (size_t i = 0; i < m->unknowns.size() && i < size_t(capacity); i++) unknowns[i] = m->unknowns[i];
    delete m;
  }

  // inputs at the start of the next unit
  for (int step = begin; step < end; step++) {
    if (s->step_kind[step] != SET) continue;
    int value = s->step_value[step];
    s->inputs[s->step_node[step]] = {value == 0 ? ALL : 0, value == 1 ? ALL : 0};
  }

  // results and survivors in fault order
  std::vector<int> survivors;
  std::vector<std::pair<int, int>> place;
  for (size_t i = 0; i < s->packed.size(); i++) {
    int word = int(i / FAULT_LANES), lane = int(i % FAULT_LANES) + 1;
    int fault = s->packed[i];
    if ((diverged[word] >> lane) & 1) s->diverged[fault] = 1;
    if ((detected[word] >> lane) & 1) {
      s->detect_step[fault] = first[word][lane];
    } else {
      survivors.push_back(fault);
      place.push_back({word, lane});
    }
  }

  if (survivors.size() == s->packed.size()) return int(survivors.size());

  // repack: each survivor's flop state moves to its new lane, unused lanes copy the good machine
  size_t flops = s->q.size();
  int new_words = std::max(1, int((survivors.size() + FAULT_LANES - 1) / FAULT_LANES));
  std::vector<Value> state(size_t(new_words) * flops, Value{0, 0});
  for (int word = 0; word < new_words; word++) {
    for (int lane = 0; lane < LANES; lane++) {
      size_t index = size_t(word) * FAULT_LANES + lane - 1;
      int from_word = 0, from_lane = 0;
      if (lane > 0 && index < survivors.size()) {
        from_word = place[index].first;
        from_lane = place[index].second;
      }
      const Value* old = &s->state[size_t(from_word) * flops];
      Value* now = &state[size_t(word) * flops];
      for (size_t f = 0; f < flops; f++) {
        now[f].zero |= ((old[f].zero >> from_lane) & 1) << lane;
        now[f].one |= ((old[f].one >> from_lane) & 1) << lane;
      }
    }
  }
  s->state.swap(state);
  s->packed = survivors;
  return int(survivors.size());
}

// first detecting step of each fault (-1 for none) and whether its machine ever left the good one
void sequence_results(void* handle, int* detect_step, int* diverged) {
  Sequence* s = static_cast<Sequence*>(handle);
  for (size_t f = 0; f < s->site.size(); f++) {
    detect_step[f] = s->detect_step[f];
    diverged[f] = s->diverged[f];
  }
}

}  // extern "C"
