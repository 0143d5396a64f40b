// Scan shift testbench for the mvv netlist
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vscan_shift_top.h"
#include "verilated.h"

struct Chain {
  int index;
  int intended;
  int flops;
  int latches;
  int inverters;
  std::string start;
};

// Mismatches of one scan output against the pattern delayed by length cycles
static int mismatches(const std::vector<uint8_t>& pattern, const std::vector<uint8_t>& response,
                      int bit, int length, int polarity) {
  int count = 0;
  for (size_t t = length; t < response.size(); t++) {
    int expected = ((pattern[t - length] >> bit) & 1) ^ polarity;
    count += ((response[t] >> bit) & 1) != expected;
  }
  return count;
}

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s chains.txt\n", argv[0]);
    return 2;
  }

  // Chains from the database
  std::ifstream file(argv[1]);
  std::vector<Chain> chains;
  std::string line;
  long flop_total = -1;
  while (std::getline(file, line)) {
    if (line.rfind("# flops in the database: ", 0) == 0) {
      flop_total = std::stol(line.substr(25));
      continue;
    }
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    Chain chain;
    fields >> chain.index >> chain.intended >> chain.flops >> chain.latches >> chain.inverters >>
        chain.start;
    chains.push_back(chain);
  }
  int longest = 0;
  long intended_total = 0;
  for (const Chain& chain : chains) {
    longest = std::max(longest, std::max(chain.intended, chain.flops));
    intended_total += chain.intended;
  }

  Vscan_shift_top top;
  top.core_clk = 0;
  top.fab_clk = 0;
  top.eval();

  // The fabric clock rises a quarter period ahead of the core clock, so the
  // lockup latch must hold the bit that crosses from the fabric flops.
  int cycles = 2 * longest + 256;
  std::vector<uint8_t> pattern(cycles);
  std::vector<uint8_t> response(cycles);
  uint32_t state = 0x2545f491u;
  for (int t = 0; t < cycles; t++) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern[t] = state & 0xff;
    top.scan_in = pattern[t];
    top.eval();
    response[t] = top.scan_out;
    top.fab_clk = 1;
    top.eval();
    top.core_clk = 1;
    top.eval();
    top.fab_clk = 0;
    top.eval();
    top.core_clk = 0;
    top.eval();
  }
  top.final();

  // Each chain against its intended length and its parity of inverting stages
  int failures = 0;
  std::printf("chain  intended  length  latches  inversions  output    result\n");
  for (const Chain& chain : chains) {
    int inversions = chain.flops + chain.inverters;
    int polarity = inversions & 1;
    int length = -1;
    int seen_polarity = 0;
    for (int candidate = 0; candidate + longest < cycles && length < 0; candidate++) {
      for (int guess = 0; guess < 2; guess++) {
        if (mismatches(pattern, response, chain.index, candidate, guess) == 0) {
          length = candidate;
          seen_polarity = guess;
          break;
        }
      }
    }
    bool traced = chain.start == "scan_in[" + std::to_string(chain.index) + "]";
    bool pass = traced && length == chain.intended && seen_polarity == polarity;
    failures += !pass;
    std::printf("%5d  %8d  %6d  %7d  %10d  %-8s  %s", chain.index, chain.intended, length,
                chain.latches, inversions,
                length < 0 ? "none" : (seen_polarity ? "inverted" : "true"), pass ? "PASS" : "FAIL");
    if (!traced) std::printf("  (trace from scan_out stops at %s)", chain.start.c_str());
    std::printf("\n");
  }
  if (intended_total != flop_total) {
    std::printf("FAIL: %ld scan flops in the database, %ld on the chains\n", flop_total,
                intended_total);
    failures++;
  }
  std::printf("%s: %zu chains, %ld flops, %d cycles shifted\n", failures ? "FAIL" : "PASS",
              chains.size(), intended_total, cycles);
  return failures ? 1 : 0;
}
