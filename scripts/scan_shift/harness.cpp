// Shift driver for the scan bench

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vbench.h"
#include "verilated.h"

namespace {

struct Chain {
  int index = 0;
  std::vector<uint8_t> in;
  std::vector<uint8_t> out;
  std::vector<uint8_t> differs;
  std::vector<int> candidates;
  std::vector<uint8_t> candidate_polarity;
  int length = -1;
  int polarity = 0;
  long checked = 0;
  long mismatches = 0;
  long first_mismatch = -1;
  long x_cycles = 0;
  long first_x = -1;
};

struct Group {
  std::string clock;
  int clock_bit = 0;
  std::vector<int> chains;
};

struct Plan {
  int chains = 0;
  long limit = 0;
  long margin = 0;
  long window = 64;
  uint64_t seed = 1;
  std::vector<Group> groups;
};

uint64_t next_random(uint64_t& state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

bool read_plan(const char* path, Plan& plan) {
  std::ifstream file(path);
  if (!file) {
    std::fprintf(stderr, "harness: cannot read plan %s\n", path);
    return false;
  }
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream words(line);
    std::string key;
    if (!(words >> key)) continue;
    if (key == "chains") {
      words >> plan.chains;
    } else if (key == "limit") {
      words >> plan.limit;
    } else if (key == "margin") {
      words >> plan.margin;
    } else if (key == "window") {
      words >> plan.window;
    } else if (key == "seed") {
      words >> plan.seed;
    } else if (key == "group") {
      Group group;
      words >> group.clock >> group.clock_bit;
      int chain;
      while (words >> chain) group.chains.push_back(chain);
      plan.groups.push_back(group);
    } else {
      std::fprintf(stderr, "harness: unknown plan line: %s\n", line.c_str());
      return false;
    }
  }
  if (plan.chains <= 0 || plan.limit <= 0 || plan.margin <= 0 || plan.groups.empty()) {
    std::fprintf(stderr, "harness: incomplete plan %s\n", path);
    return false;
  }
  return true;
}

// Keeps the delays that still explain every output bit seen so far
void track(Chain& chain, long t, long window) {
  uint8_t bit = chain.out[t];
  size_t kept = 0;
  for (size_t i = 0; i < chain.candidates.size(); ++i) {
    int delay = chain.candidates[i];
    uint8_t polarity = chain.candidate_polarity[i];
    if ((chain.in[t - delay] ^ polarity) == bit) {
      chain.candidates[kept] = delay;
      chain.candidate_polarity[kept] = polarity;
      ++kept;
    }
  }
  chain.candidates.resize(kept);
  chain.candidate_polarity.resize(kept);
  chain.candidates.push_back(static_cast<int>(t));
  chain.candidate_polarity.push_back(bit ^ chain.in[0]);

  // The shortest delay that has held for a full window is the chain length
  if (chain.length < 0 && t + 1 - chain.candidates[0] >= window) {
    chain.length = chain.candidates[0];
    chain.polarity = chain.candidate_polarity[0];
  }
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s PLAN [+verilator+...]\n", argv[0]);
    return 2;
  }
  Plan plan;
  if (!read_plan(argv[1], plan)) return 2;

  // Copies from all-zero, all-one and two random initial states. A scan_out
  // bit that differs between them depends on an unknown value, which a
  // two-state simulator would otherwise hide.
  constexpr int kCopies = 4;
  const int reset_modes[kCopies] = {0, 1, 2, 2};
  std::unique_ptr<VerilatedContext> contexts[kCopies];
  std::unique_ptr<Vbench> benches[kCopies];
  for (int copy = 0; copy < kCopies; ++copy) {
    contexts[copy].reset(new VerilatedContext);
    contexts[copy]->commandArgs(argc, argv);
    contexts[copy]->randReset(reset_modes[copy]);
    contexts[copy]->randSeed(static_cast<int>(plan.seed * kCopies + copy + 1));
    benches[copy].reset(new Vbench{contexts[copy].get()});
    benches[copy]->clocks = 0;
    benches[copy]->chain_in = 0;
    benches[copy]->unknown = 0;
    benches[copy]->eval();
  }

  std::vector<Chain> chains(plan.chains);
  for (int i = 0; i < plan.chains; ++i) chains[i].index = i;
  uint64_t state = plan.seed * 0x9E3779B97F4A7C15ULL + 0x2545F4914F6CDD1DULL;
  if (!state) state = 1;

  // Undriven nets and open inputs follow these bits, fresh every cycle
  uint64_t noise[kCopies];
  for (int copy = 0; copy < kCopies; ++copy) noise[copy] = state ^ (0x5851F42D4C957F2DULL * (copy + 1));

  // Shift each clock on its own, the others held low
  for (const Group& group : plan.groups) {
    long end = plan.limit;
    long t = 0;
    uint32_t data = 0;
    for (; t < end; ++t) {
      for (int index : group.chains) {
        uint8_t bit = next_random(state) >> 63;
        chains[index].in.push_back(bit);
        data = (data & ~(1u << index)) | (static_cast<uint32_t>(bit) << index);
      }
      for (int copy = 0; copy < kCopies; ++copy) {
        benches[copy]->chain_in = data;
        benches[copy]->unknown = next_random(noise[copy]);
        benches[copy]->eval();
      }

      bool all_locked = true;
      long needed = 0;
      for (int index : group.chains) {
        Chain& chain = chains[index];
        uint8_t bit = (benches[0]->chain_out >> index) & 1;
        uint8_t differs = 0;
        for (int copy = 1; copy < kCopies; ++copy) differs |= ((benches[copy]->chain_out >> index) & 1) ^ bit;
        chain.out.push_back(bit);
        chain.differs.push_back(differs);
        if (chain.length < 0) {
          track(chain, t, plan.window);
        }
        if (chain.length >= 0) {
          needed = std::max(needed, chain.length + plan.margin);
        } else {
          all_locked = false;
        }
      }
      if (all_locked) end = std::min(plan.limit, needed);

      for (auto& bench : benches) {
        bench->clocks = 1u << group.clock_bit;
        bench->eval();
        bench->clocks = 0;
        bench->eval();
      }
    }

    // Every bit after the flush against the input one chain length earlier
    for (int index : group.chains) {
      Chain& chain = chains[index];
      if (chain.length >= 0) {
        for (long u = chain.length; u < t; ++u) {
          ++chain.checked;
          if ((chain.in[u - chain.length] ^ chain.polarity) != chain.out[u]) {
            if (chain.first_mismatch < 0) chain.first_mismatch = u;
            ++chain.mismatches;
          }
          if (chain.differs[u]) {
            if (chain.first_x < 0) chain.first_x = u;
            ++chain.x_cycles;
          }
        }
      }
      std::printf("chain %d clock %s cycles %ld length %d polarity %d checked %ld mismatches %ld first_mismatch %ld "
                  "x_cycles %ld first_x %ld\n",
                  index, group.clock.c_str(), t, chain.length, chain.polarity, chain.checked, chain.mismatches,
                  chain.first_mismatch, chain.x_cycles, chain.first_x);
      if (chain.length < 0) {
        // Tail of the output, for a chain that never locked
        std::string tail;
        for (long u = std::max(0L, t - 48); u < t; ++u) tail += static_cast<char>('0' + chain.out[u]);
        std::printf("tail %d %s\n", index, tail.c_str());
      }
    }
    std::fflush(stdout);
  }

  for (auto& bench : benches) bench->final();
  return 0;
}
