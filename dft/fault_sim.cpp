// =============================================================================
// fault_sim.cpp  Three-valued pattern-parallel stuck-at fault simulator
// =============================================================================

#include <algorithm>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

namespace {

enum Kind { CONST0, CONST1, CONSTX, INPUT, BUF, NOT, AND, OR, XOR, HOLD, PADIO, PADOBS };

const uint64_t ALL = ~uint64_t(0);

struct Engine {
  int count = 0;
  int threads = 1;
  int depth = 0;
  std::vector<int> kind;
  std::vector<int> level;
  std::vector<int> fanin_start;
  std::vector<int> fanin;
  std::vector<int> fanout_start;
  std::vector<int> fanout;
  std::vector<int> reset_pin;
  std::vector<int> reset_q;
};

// asynchronous clear: RESET_B at 0 gives 0, unknown gives X unless already 0
inline bool clear_flops(const Engine& e, uint64_t* zero, uint64_t* one, const std::vector<char>* locked,
                        std::vector<int>* changed) {
  bool any = false;
  for (size_t i = 0; i < e.reset_q.size(); i++) {
    int q = e.reset_q[i], r = e.reset_pin[i];
    if (locked && (*locked)[q]) continue;
    uint64_t z = zero[q] | zero[r], o = one[q] & one[r];
    if (z != zero[q] || o != one[q]) {
      zero[q] = z;
      one[q] = o;
      any = true;
      if (changed) changed->push_back(q);
    }
  }
  return any;
}

// value planes: zero[n] bit set where the node is 0, one[n] where it is 1
inline void evaluate(const Engine& e, int node, uint64_t* zero, uint64_t* one) {
  const int* in = &e.fanin[e.fanin_start[node]];
  int width = e.fanin_start[node + 1] - e.fanin_start[node];
  uint64_t z = 0, o = 0;
  switch (e.kind[node]) {
    case CONST0: z = ALL; break;
    case CONST1: o = ALL; break;
    case CONSTX: break;
    case INPUT: return;
    case BUF: z = zero[in[0]]; o = one[in[0]]; break;
    case NOT: z = one[in[0]]; o = zero[in[0]]; break;
    case AND:
      z = 0; o = ALL;
      for (int i = 0; i < width; i++) { z |= zero[in[i]]; o &= one[in[i]]; }
      break;
    case OR:
      z = ALL; o = 0;
      for (int i = 0; i < width; i++) { z &= zero[in[i]]; o |= one[in[i]]; }
      break;
    case XOR:
      z = zero[in[0]]; o = one[in[0]];
      for (int i = 1; i < width; i++) {
        uint64_t bz = zero[in[i]], bo = one[in[i]];
        uint64_t nz = (z & bz) | (o & bo);
        uint64_t no = (z & bo) | (o & bz);
        z = nz; o = no;
      }
      break;
    case HOLD: {
      uint64_t ez = zero[in[0]], eo = one[in[0]];
      uint64_t hz = zero[in[1]], ho = one[in[1]];
      uint64_t nz = zero[in[2]], no = one[in[2]];
      o = (eo & no) | (ez & ho) | (ho & no);
      z = (eo & nz) | (ez & hz) | (hz & nz);
      break;
    }
    case PADIO: {
      uint64_t ez = zero[in[0]], eo = one[in[0]];
      uint64_t cz = zero[in[1]], co = one[in[1]];
      uint64_t drive = one[in[2]], quiet = zero[in[2]];
      uint64_t vo = one[in[3]], vz = zero[in[3]];
      uint64_t seen = ~one[in[4]];
      o = ((drive & vo & (ez | co)) | (quiet & eo & co)) & seen;
      z = ((drive & vz & (ez | cz)) | (quiet & eo & cz)) & seen;
      break;
    }
    case PADOBS: {
      uint64_t eo = one[in[0]];
      o = eo & one[in[1]];
      z = eo & zero[in[1]];
      break;
    }
  }
  zero[node] = z;
  one[node] = o;
}

struct Scratch {
  std::vector<uint64_t> zero, one;
  std::vector<std::vector<int>> bucket;
  std::vector<char> queued;
  std::vector<int> touched;
};

// queue the fan-out of node by level; returns the lowest level queued, or lowest
int schedule_fanout(const Engine& e, Scratch& s, int node, int lowest) {
  for (int i = e.fanout_start[node]; i < e.fanout_start[node + 1]; i++) {
    int sink = e.fanout[i];
    if (!s.queued[sink]) {
      s.queued[sink] = 1;
      s.bucket[e.level[sink]].push_back(sink);
      lowest = std::min(lowest, e.level[sink]);
    }
  }
  return lowest;
}

}  // namespace

extern "C" {

void* engine_create(int count, const int* kind, const int* level, const int* fanin_start,
                    const int* fanin, int threads) {
  Engine* e = new Engine;
  e->count = count;
  e->threads = std::max(1, threads);
  e->kind.assign(kind, kind + count);
  e->level.assign(level, level + count);
  e->fanin_start.assign(fanin_start, fanin_start + count + 1);
  e->fanin.assign(fanin, fanin + fanin_start[count]);
  std::vector<int> degree(count + 1, 0);
  for (int i = 0; i < fanin_start[count]; i++) degree[fanin[i] + 1]++;
  for (int i = 0; i < count; i++) degree[i + 1] += degree[i];
  e->fanout_start = degree;
  e->fanout.assign(fanin_start[count], 0);
  std::vector<int> fill(degree.begin(), degree.end() - 1);
  for (int node = 0; node < count; node++)
    for (int i = fanin_start[node]; i < fanin_start[node + 1]; i++) e->fanout[fill[fanin[i]]++] = node;
  for (int node = 0; node < count; node++) e->depth = std::max(e->depth, level[node] + 1);
  return e;
}

void engine_free(void* handle) { delete static_cast<Engine*>(handle); }

void engine_resets(void* handle, int flops, const int* reset_pin, const int* reset_q) {
  Engine* e = static_cast<Engine*>(handle);
  e->reset_pin.assign(reset_pin, reset_pin + flops);
  e->reset_q.assign(reset_q, reset_q + flops);
}

// good machine: inputs preset in the planes, every other node computed
void engine_good(void* handle, uint64_t* zero, uint64_t* one) {
  const Engine& e = *static_cast<Engine*>(handle);
  for (int node = 0; node < e.count; node++) evaluate(e, node, zero, one);
}

// good machine with the asynchronous clears evaluated to a fixed point
void engine_settle(void* handle, uint64_t* zero, uint64_t* one) {
  const Engine& e = *static_cast<Engine*>(handle);
  do {
    for (int node = 0; node < e.count; node++) evaluate(e, node, zero, one);
  } while (clear_flops(e, zero, one, nullptr, nullptr));
}

// faults: sites[site_start[f]..site_start[f+1]) forced to stuck[f] on every pattern
// observe: node, pattern mask, enabling node (-1 for none); detect[f] gets the pattern bits
// looped[f]: the fault reaches a RESET_B, so its machine starts from the loaded state
// and clears flops to a fixed point; observations blocked[block_start[f]..) are not credited
// and flops unsure[unsure_start[f]..) start unknown
void engine_fault_sim(void* handle, const uint64_t* good_zero, const uint64_t* good_one, int faults,
                      const int* site_start, const int* sites, const int* stuck, const int* active,
                      int observed, const int* observe_node, const uint64_t* observe_mask,
                      const int* observe_enable, const int* looped, const int* block_start,
                      const int* blocked, const int* unsure_start, const int* unsure,
                      const uint64_t* loaded_zero, const uint64_t* loaded_one, uint64_t* detect) {
  const Engine& e = *static_cast<Engine*>(handle);
  std::vector<int> observe_index(e.count, -1);
  for (int i = 0; i < observed; i++) observe_index[observe_node[i]] = i;

  auto work = [&](int first, int step) {
    Scratch s;
    s.zero.assign(good_zero, good_zero + e.count);
    s.one.assign(good_one, good_one + e.count);
    s.bucket.assign(e.depth, {});
    s.queued.assign(e.count, 0);
    std::vector<char> locked(e.count, 0), marked(e.count, 0), barred(std::max(1, observed), 0);
    std::vector<int> changed;
    for (int f = first; f < faults; f += step) {
      detect[f] = 0;
      if (!active[f]) continue;
      uint64_t found = 0;
      int lowest = e.depth;
      std::vector<int> forced;
      for (int k = site_start[f]; k < site_start[f + 1]; k++) forced.push_back(sites[k]);
      auto touch = [&](int node) {
        if (!marked[node]) {
          marked[node] = 1;
          s.touched.push_back(node);
        }
      };
      auto schedule = [&](int node) { lowest = schedule_fanout(e, s, node, lowest); };
      auto propagate = [&]() {
        for (int lv = lowest; lv < e.depth; lv++) {
          auto& list = s.bucket[lv];
          for (size_t i = 0; i < list.size(); i++) {
            int node = list[i];
            s.queued[node] = 0;
            if (locked[node]) continue;
            uint64_t old_zero = s.zero[node], old_one = s.one[node];
            evaluate(e, node, s.zero.data(), s.one.data());
            if (s.zero[node] != old_zero || s.one[node] != old_one) {
              touch(node);
              schedule(node);
            }
          }
          list.clear();
        }
        lowest = e.depth;
      };
      for (int node : forced) locked[node] = 1;
      if (looped[f]) {
        for (size_t i = 0; i < e.reset_q.size(); i++) {
          int q = e.reset_q[i];
          if (locked[q] || (s.zero[q] == loaded_zero[i] && s.one[q] == loaded_one[i])) continue;
          s.zero[q] = loaded_zero[i];
          s.one[q] = loaded_one[i];
          touch(q);
          schedule(q);
        }
        for (int k = block_start[f]; k < block_start[f + 1]; k++) barred[blocked[k]] = 1;

        // flops the fault may clear or corrupt while the pattern is shifted in
        for (int k = unsure_start[f]; k < unsure_start[f + 1]; k++) {
          int q = e.reset_q[unsure[k]];
          if (locked[q] || (s.zero[q] == 0 && s.one[q] == 0)) continue;
          s.zero[q] = 0;
          s.one[q] = 0;
          touch(q);
          schedule(q);
        }
      }
      for (int node : forced) {
        uint64_t old_zero = s.zero[node], old_one = s.one[node];
        s.zero[node] = stuck[f] ? 0 : ALL;
        s.one[node] = stuck[f] ? ALL : 0;
        touch(node);
        if (s.zero[node] != old_zero || s.one[node] != old_one) schedule(node);
      }
      propagate();
      if (looped[f]) {
        changed.clear();
        while (clear_flops(e, s.zero.data(), s.one.data(), &locked, &changed)) {
          for (int q : changed) {
            touch(q);
            schedule(q);
          }
          changed.clear();
          propagate();
        }
      }

      // compare once the machine has settled
      for (int node : s.touched) {
        int index = observe_index[node];
        if (index < 0 || barred[index]) continue;
        uint64_t mask = observe_mask[index];
        if (observe_enable[index] >= 0) mask &= good_one[observe_enable[index]];
        found |= mask & ((good_zero[node] & s.one[node]) | (good_one[node] & s.zero[node]));
      }
      if (looped[f])
        for (int k = block_start[f]; k < block_start[f + 1]; k++) barred[blocked[k]] = 0;
      for (int node : forced) locked[node] = 0;
      for (int node : s.touched) {
        s.zero[node] = good_zero[node];
        s.one[node] = good_one[node];
        marked[node] = 0;
      }
      s.touched.clear();
      detect[f] = found;
    }
  };

  std::vector<std::thread> pool;
  for (int t = 0; t < e.threads; t++) pool.emplace_back(work, t, e.threads);
  for (auto& thread : pool) thread.join();
}

// faulty values of chosen nodes, one row of nodes per fault, in one thread
void engine_fault_values(void* handle, const uint64_t* good_zero, const uint64_t* good_one, int faults,
                         const int* site_start, const int* sites, const int* stuck, int watched,
                         const int* watch, uint64_t* out_zero, uint64_t* out_one) {
  const Engine& e = *static_cast<Engine*>(handle);
  Scratch s;
  s.zero.assign(good_zero, good_zero + e.count);
  s.one.assign(good_one, good_one + e.count);
  s.bucket.assign(e.depth, {});
  s.queued.assign(e.count, 0);
  for (int f = 0; f < faults; f++) {
    std::vector<int> forced(sites + site_start[f], sites + site_start[f + 1]);
    auto schedule = [&](int node) { schedule_fanout(e, s, node, 0); };
    for (int node : forced) {
      s.zero[node] = stuck[f] ? 0 : ALL;
      s.one[node] = stuck[f] ? ALL : 0;
      s.touched.push_back(node);
      schedule(node);
    }
    for (int lv = 0; lv < e.depth; lv++) {
      auto& list = s.bucket[lv];
      for (size_t i = 0; i < list.size(); i++) {
        int node = list[i];
        s.queued[node] = 0;
        if (std::find(forced.begin(), forced.end(), node) != forced.end()) continue;
        evaluate(e, node, s.zero.data(), s.one.data());
        if (s.zero[node] != good_zero[node] || s.one[node] != good_one[node]) {
          s.touched.push_back(node);
          schedule(node);
        }
      }
      list.clear();
    }
    for (int w = 0; w < watched; w++) {
      out_zero[(size_t)f * watched + w] = s.zero[watch[w]];
      out_one[(size_t)f * watched + w] = s.one[watch[w]];
    }
    for (int node : s.touched) {
      s.zero[node] = good_zero[node];
      s.one[node] = good_one[node];
    }
    s.touched.clear();
  }
}

}  // extern "C"
