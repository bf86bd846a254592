#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

// SIZES
#define BANKS 4
#define RUN_CAP 16
#define RETURNS 2               // accepted returns a cycle, one per scanner port

enum { NONE, READ, FIRST };     // start of a cycle, FIRST without a RAM access

// BANK STATES
// A bank is its waiting states, its runs started and not yet accepted, and whether it started
// in the cycle before. Returns may be accepted in any cycle after their start, which covers
// every scanner latency.
typedef struct {
  int next;
  int taken;                    // entries the bank takes in the cycle
  int arrive;
} step_t;

static int state_count;
static int state_waiting[2 * (RUN_CAP + 1) * (RUN_CAP + 1)];
static int state_out[2 * (RUN_CAP + 1) * (RUN_CAP + 1)];
static int state_loading[2 * (RUN_CAP + 1) * (RUN_CAP + 1)];
static int state_code[RUN_CAP + 1][RUN_CAP + 1][2];
static step_t steps[2 * (RUN_CAP + 1) * (RUN_CAP + 1)][3 * (RETURNS + 1)];
static int step_count[2 * (RUN_CAP + 1) * (RUN_CAP + 1)];

static void build_steps(void) {
  for (int waiting = 0; waiting <= RUN_CAP; waiting++) {
    for (int out = 0; waiting + out <= RUN_CAP; out++) {
      for (int loading = 0; loading < 2; loading++) {
        state_waiting[state_count] = waiting;
        state_out[state_count] = out;
        state_loading[state_count] = loading;
        state_code[waiting][out][loading] = state_count++;
      }
    }
  }

  // A start goes ahead of a single waiting state, never ahead of two. Only a write that no start
  // can put off gives its entry to the arrivals of the same cycle.
  for (int i = 0; i < state_count; i++) {
    int waiting = state_waiting[i];
    int out = state_out[i];
    int may_start = !state_loading[i] && waiting <= 1 && waiting + out < RUN_CAP;
    int reused = waiting > 0 && !may_start;
    for (int start = NONE; start <= FIRST; start++) {
      if (start != NONE && !may_start) {
        continue;
      }
      int started = start != NONE;
      int write = waiting > 0 && start != READ;
      for (int arrive = 0; arrive <= RETURNS && arrive <= out; arrive++) {
        int next_waiting = waiting - write + arrive;
        int next_out = out + started - arrive;
        steps[i][step_count[i]++] =
            (step_t){state_code[next_waiting][next_out][started], waiting - reused + arrive, arrive};
      }
    }
  }
}

// SEARCH
// Banks are alike, so a block state is kept with its bank states sorted.
typedef struct {
  uint64_t *keys;
  uint64_t size;
  uint64_t capacity;
} list_t;

static uint8_t *seen;
static list_t frontier;
static list_t found;
static uint64_t reached;
static int most_taken;
static int bank_state[BANKS];
static int next_state[BANKS];

static void visit(const int *banks) {
  int sorted[BANKS];
  memcpy(sorted, banks, sizeof sorted);
  for (int i = 1; i < BANKS; i++) {
    for (int j = i; j > 0 && sorted[j - 1] > sorted[j]; j--) {
      int swap = sorted[j];
      sorted[j] = sorted[j - 1];
      sorted[j - 1] = swap;
    }
  }
  uint64_t key = 0;
  for (int i = 0; i < BANKS; i++) {
    key = key * state_count + sorted[i];
  }
  if (seen[key >> 3] & (1u << (key & 7))) {
    return;
  }
  seen[key >> 3] |= 1u << (key & 7);
  if (found.size == found.capacity) {
    found.capacity = found.capacity ? 2 * found.capacity : 1u << 20;
    found.keys = realloc(found.keys, found.capacity * sizeof *found.keys);
    if (!found.keys) {
      fprintf(stderr, "out of memory\n");
      exit(2);
    }
  }
  found.keys[found.size++] = key;
  reached++;
}

static void expand(int bank, int accepted, int taken) {
  if (bank == BANKS) {
    if (taken > most_taken) {
      most_taken = taken;
    }
    visit(next_state);
    return;
  }
  const int state = bank_state[bank];
  for (int s = 0; s < step_count[state]; s++) {
    if (accepted + steps[state][s].arrive > RETURNS) {
      continue;
    }
    next_state[bank] = steps[state][s].next;
    expand(bank + 1, accepted + steps[state][s].arrive, taken + steps[state][s].taken);
  }
}

int main(int argc, char **argv) {
  if (argc != 2) {
    fprintf(stderr, "usage: %s ENTRIES\n", argv[0]);
    return 2;
  }
  const int entries = atoi(argv[1]);
  if (entries <= 0) {
    fprintf(stderr, "no queue depth given\n");
    return 2;
  }

  build_steps();
  uint64_t space = 1;
  for (int i = 0; i < BANKS; i++) {
    space *= state_count;
  }
  seen = calloc(space / 8 + 1, 1);
  if (!seen) {
    fprintf(stderr, "out of memory\n");
    return 2;
  }

  for (int i = 0; i < BANKS; i++) {
    bank_state[i] = state_code[0][0][0];
  }
  visit(bank_state);
  int cycles = 0;
  while (found.size) {
    list_t swap = frontier;
    frontier = found;
    found = swap;
    found.size = 0;
    for (uint64_t f = 0; f < frontier.size; f++) {
      uint64_t key = frontier.keys[f];
      for (int i = BANKS - 1; i >= 0; i--) {
        bank_state[i] = key % state_count;
        key /= state_count;
      }
      expand(0, 0, 0);
    }
    cycles++;
  }

  printf("%llu block states in %d cycles, at most %d entries taken in a cycle, queue of %d: %s\n",
         (unsigned long long)reached, cycles, most_taken, entries, most_taken <= entries ? "PASS" : "FAIL");
  return most_taken <= entries ? 0 : 1;
}
