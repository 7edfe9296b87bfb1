#include <memory>
#include <string>
#include <utility>
#include <vector>

#include "check.h"
#include "roc/model.h"
#include "roc/pixel.h"
#include "roc/receiver.h"

namespace {

constexpr unsigned kPixel = 0x2A5;
constexpr unsigned kError = 0x0A5;
constexpr unsigned kIdle = 0x000;
constexpr unsigned kZeroPixel = 0x200;

std::vector<roc::BridgeEntry> feed(roc::LockState& state, const std::vector<unsigned>& words) {
  std::vector<roc::BridgeEntry> entries;
  for (unsigned word : words) entries.push_back(state.receive(word));
  return entries;
}

}  // namespace

TEST_CASE(lock_kinds_while_locked) {
  roc::LockState state(true);
  const auto entries = feed(state, {kIdle, kPixel, kError});
  CHECK_EQ(entries[0].kind, roc::SlotKind::idle);
  CHECK_EQ(entries[1].kind, roc::SlotKind::pixel);
  CHECK_EQ(entries[1].pixel, 0x0A5u);
  CHECK_EQ(entries[2].kind, roc::SlotKind::lost);
  CHECK(state.locked());
}

TEST_CASE(lock_lost_on_fourth_error_in_window) {
  roc::LockState state(true);
  std::vector<unsigned> words = {kError, kPixel, kError, kIdle, kError};
  for (int index = 0; index < 10; ++index) words.push_back(kPixel);
  words.push_back(kError);  // 16th slot of the window

  const auto entries = feed(state, words);
  for (std::size_t index = 0; index + 1 < entries.size(); ++index)
    CHECK_EQ(entries[index].event, roc::LinkEvent::none);
  CHECK_EQ(entries.back().event, roc::LinkEvent::lock_lost);
  CHECK_EQ(entries.back().kind, roc::SlotKind::lost);
  CHECK(!state.locked());
}

TEST_CASE(lock_window_slides) {
  std::vector<unsigned> words = {kError, kError, kError};
  for (int index = 0; index < 12; ++index) words.push_back(kPixel);

  roc::LockState inside(true);
  feed(inside, words);
  feed(inside, {kError});  // slot 15, all four errors in the window
  CHECK(!inside.locked());

  roc::LockState outside(true);
  feed(outside, words);
  feed(outside, {kPixel, kError});  // slot 16, the first error has left the window
  CHECK(outside.locked());
}

TEST_CASE(lock_relock_after_four_starts) {
  roc::LockState state(true);
  feed(state, {kError, kError, kError, kError});
  CHECK(!state.locked());

  const auto entries = feed(state, {kPixel, kPixel, kPixel, kPixel, kPixel});
  for (int index = 0; index < 4; ++index) CHECK_EQ(entries[index].kind, roc::SlotKind::lost);
  CHECK_EQ(entries[3].event, roc::LinkEvent::locked);
  CHECK_EQ(entries[4].kind, roc::SlotKind::pixel);
  CHECK(state.locked());

  // The window starts empty after a relock and its probation
  feed(state, std::vector<unsigned>(roc::kProbationSlots - 1, kPixel));
  feed(state, {kError, kError, kError});
  CHECK(state.locked());
}

// One error in the probation after a relock by prediction loses lock, and the search follows
// without another prediction
TEST_CASE(lock_probation_after_prediction) {
  roc::LockState state(true);
  feed(state, {kError, kError, kError, kError, kPixel, kPixel, kPixel, kPixel});
  CHECK(state.locked());
  feed(state, std::vector<unsigned>(roc::kProbationSlots - 1, kPixel));
  const auto lost = feed(state, {kError});
  CHECK_EQ(lost[0].event, roc::LinkEvent::lock_lost);
  CHECK(!state.locked());
  CHECK(state.searching());
}

TEST_CASE(lock_idle_restarts_count) {
  roc::LockState state(true);
  feed(state, {kError, kError, kError, kError});
  const auto entries = feed(state, {kPixel, kPixel, kPixel, kIdle, kPixel, kPixel, kPixel, kError,
                                    kPixel, kPixel, kPixel, kPixel});
  CHECK_EQ(entries[3].kind, roc::SlotKind::lost);  // an unlocked link is never IDLE
  CHECK_EQ(entries[7].kind, roc::SlotKind::lost);
  for (std::size_t index = 0; index < 11; ++index) CHECK_EQ(entries[index].event, roc::LinkEvent::none);
  CHECK_EQ(entries[11].event, roc::LinkEvent::locked);
}

TEST_CASE(lock_untrained_never_locks) {
  roc::LockState state(false);
  const auto entries = feed(state, {kIdle, kPixel, kPixel, kPixel, kPixel, kPixel, kPixel});
  for (const auto& entry : entries) {
    CHECK_EQ(entry.kind, roc::SlotKind::lost);
    CHECK_EQ(entry.event, roc::LinkEvent::none);
  }
  CHECK(!state.locked());
}

TEST_CASE(lock_bridge_entry_bits) {
  roc::BridgeEntry entry;
  entry.kind = roc::SlotKind::pixel;
  entry.pixel = 0x1A5;
  entry.train_start = true;
  CHECK_EQ(entry.bits(), 0x0BA5u);

  entry.kind = roc::SlotKind::lost;
  entry.event = roc::LinkEvent::lock_lost;
  entry.train_start = false;
  CHECK_EQ(entry.bits(), 0x2400u);

  entry.kind = roc::SlotKind::idle;
  entry.event = roc::LinkEvent::locked;
  CHECK_EQ(entry.bits(), 0x1000u);
}

namespace {

// Loses lock, then predicts for 64 slots without a start bit, so the search runs next
void lose_and_predict(roc::LockState& state) {
  feed(state, {kError, kError, kError, kError});
  CHECK(!state.locked());
  for (int slot = 0; slot < roc::kPredictionSlots; ++slot) state.receive(kError);
  CHECK(state.searching());
}

// The re-centring, one search of 64 slots with a pixel at the given phases and a start-bit error
// at the others, then the decision slot. A tied link searches again without re-centring.
roc::BridgeEntry search(roc::LockState& state, const std::vector<int>& good, int starts = 64) {
  const int recentre = state.tied() ? 0 : roc::kRecentreSlots;
  for (int slot = 0; slot < recentre; ++slot) {
    CHECK(!state.counting());
    const auto entry = state.receive(kPixel);
    CHECK_EQ(entry.kind, roc::SlotKind::lost);
    CHECK_EQ(entry.event, roc::LinkEvent::none);
  }
  for (int slot = 0; slot < roc::kSearchSlots; ++slot) {
    CHECK(state.counting());
    roc::PhaseWords phases;
    phases.fill(kError);
    for (int phase : good) phases[phase] = slot < starts ? kPixel : kIdle;
    const auto entry = state.receive(kError, &phases);
    CHECK_EQ(entry.kind, roc::SlotKind::lost);
    CHECK_EQ(entry.event, roc::LinkEvent::none);
  }
  CHECK(!state.counting());
  return state.receive(kError);
}

}  // namespace

TEST_CASE(lock_search_accepts_one_bit) {
  roc::LockState state(true, 5);
  lose_and_predict(state);
  const auto decision = search(state, {6});
  CHECK_EQ(decision.event, roc::LinkEvent::realigned);
  CHECK_EQ(decision.kind, roc::SlotKind::lost);
  CHECK(state.locked());
  CHECK_EQ(state.phase(), 6);
  CHECK_EQ(state.offset(), 1);

  // The window starts empty after a realignment
  const auto entries = feed(state, {kPixel, kError, kError, kError});
  CHECK_EQ(entries[0].kind, roc::SlotKind::pixel);
  CHECK(state.locked());
}

TEST_CASE(lock_search_timing) {
  // Lost in slot 3, 64 slots of prediction, the re-centring, 64 of search, then the decision
  roc::LockState state(true, 0);
  std::vector<roc::BridgeEntry> entries = feed(state, {kError, kError, kError, kError});
  for (int slot = 0; slot < 200 + roc::kRecentreSlots && !state.locked(); ++slot) {
    roc::PhaseWords phases;
    phases.fill(kError);
    phases[1] = kPixel;
    entries.push_back(state.receive(kError, state.counting() ? &phases : nullptr));
  }
  CHECK_EQ(entries[3].event, roc::LinkEvent::lock_lost);
  CHECK_EQ(entries.size(), std::size_t{3 + 129 + roc::kRecentreSlots + 1});
  CHECK_EQ(entries.back().event, roc::LinkEvent::realigned);
}

// A 7-bit move shows a phase 3 bits the other way, which is taken, in the previous word from
// phase 2
TEST_CASE(lock_search_seven_bits) {
  roc::LockState same(true, 6);
  lose_and_predict(same);
  CHECK_EQ(search(same, {3}).event, roc::LinkEvent::realigned);
  CHECK_EQ(same.offset(), -3);
  CHECK(!same.word_back());

  roc::LockState back(true, 2);
  lose_and_predict(back);
  CHECK_EQ(search(back, {9}).event, roc::LinkEvent::realigned);
  CHECK(back.locked());
  CHECK_EQ(back.phase(), 9);
  CHECK_EQ(back.offset(), -3);
  CHECK(back.word_back());
  CHECK_EQ(back.search_offset(0), -2);
}

TEST_CASE(lock_search_next_word) {
  // one bit after phase 9 is phase 0 of the next word, and the window word follows
  roc::LockState next(true, 9);
  lose_and_predict(next);
  CHECK_EQ(search(next, {0}).event, roc::LinkEvent::realigned);
  CHECK_EQ(next.phase(), 0);
  CHECK_EQ(next.offset(), 1);
  CHECK_EQ(next.search_offset(0), 1);
  CHECK(!next.word_back());

  // from a word back, the next word only ends the word back
  roc::LockState back(true, 2);
  lose_and_predict(back);
  search(back, {9});
  lose_and_predict(back);
  CHECK_EQ(search(back, {0}).event, roc::LinkEvent::realigned);
  CHECK_EQ(back.offset(), -2);
  CHECK(!back.word_back());
  CHECK_EQ(back.search_offset(0), -2);
}

TEST_CASE(lock_search_move_limits) {
  // five bits later stays in the word from phase 0, and crosses into the next one from phase 5
  roc::LockState five(true, 0);
  lose_and_predict(five);
  CHECK_EQ(search(five, {5}).event, roc::LinkEvent::realigned);
  CHECK_EQ(five.offset(), 5);
  roc::LockState five_next(true, 5);
  lose_and_predict(five_next);
  CHECK_EQ(search(five_next, {0}).event, roc::LinkEvent::realigned);
  CHECK_EQ(five_next.offset(), 5);

  // four bits earlier, in the same word from phase 4 and in the previous one from phase 0
  roc::LockState four(true, 4);
  lose_and_predict(four);
  CHECK_EQ(search(four, {0}).event, roc::LinkEvent::realigned);
  CHECK_EQ(four.offset(), -4);
  roc::LockState four_back(true, 0);
  lose_and_predict(four_back);
  CHECK_EQ(search(four_back, {6}).event, roc::LinkEvent::realigned);
  CHECK_EQ(four_back.offset(), -4);
  CHECK(four_back.word_back());

  // a second move into the previous word is refused while the link reads a word back
  lose_and_predict(four_back);
  CHECK_EQ(search(four_back, {2}).event, roc::LinkEvent::realigned);
  CHECK_EQ(four_back.offset(), -8);
  lose_and_predict(four_back);
  CHECK_EQ(search(four_back, {8}).event, roc::LinkEvent::none);
  CHECK(!four_back.locked());
  CHECK_EQ(four_back.offset(), -8);
}

TEST_CASE(lock_search_refusals) {
  // two surviving phases tie, and the link searches again at once
  roc::LockState two(true, 5);
  lose_and_predict(two);
  CHECK_EQ(search(two, {6, 7}).event, roc::LinkEvent::none);
  CHECK(!two.locked());
  CHECK(two.tied());
  CHECK(two.searching());

  // seven start bits do not make a survivor
  roc::LockState few(true, 5);
  lose_and_predict(few);
  CHECK_EQ(search(few, {6}, 7).event, roc::LinkEvent::none);
  roc::LockState eight(true, 5);
  lose_and_predict(eight);
  CHECK_EQ(search(eight, {6}, 8).event, roc::LinkEvent::realigned);

  // no survivor
  roc::LockState none(true, 5);
  lose_and_predict(none);
  CHECK_EQ(search(none, {}).event, roc::LinkEvent::none);
}

TEST_CASE(lock_search_then_prediction) {
  // A refused search returns to prediction, whose count of start bits starts again
  roc::LockState state(true, 5);
  feed(state, {kError, kError, kError, kError});
  for (int slot = 0; slot < roc::kPredictionSlots - 3; ++slot) state.receive(kError);
  feed(state, {kPixel, kPixel, kPixel});
  CHECK(state.searching());
  search(state, {6}, 7);
  CHECK(!state.tied());
  const auto entries = feed(state, {kPixel, kPixel, kPixel, kPixel});
  CHECK_EQ(entries[0].event, roc::LinkEvent::none);
  CHECK_EQ(entries[3].event, roc::LinkEvent::locked);

  // and the search follows after another 64 slots
  roc::LockState again(true, 5);
  lose_and_predict(again);
  search(again, {});
  for (int slot = 0; slot < roc::kPredictionSlots - 1; ++slot) again.receive(kError);
  CHECK(!again.searching());
  again.receive(kError);
  CHECK(again.searching());
}

namespace {

// One tied slot: the words of the ten phases now and in the slot before
roc::BridgeEntry tied_slot(roc::LockState& state, const std::vector<int>& rising, unsigned word = kError) {
  roc::PhaseWords phases;
  roc::PhaseWords before;
  phases.fill(kPixel);
  before.fill(kError);
  for (int phase : rising) before[phase] = kIdle;
  return state.receive(word, &phases, &before);
}

}  // namespace

// Two phases tie. The link stays LOST and searches again without a prediction, and relocks at
// the first slot in which exactly one phase rises from an idle word.
TEST_CASE(lock_tie_waits_for_rise) {
  roc::LockState state(true, 5);
  lose_and_predict(state);
  CHECK_EQ(search(state, {6, 7}).event, roc::LinkEvent::none);
  CHECK(state.tied());

  // four start bits at the stored phase do not relock a tied link
  for (int slot = 0; slot < 8; ++slot) {
    const auto entry = tied_slot(state, {});
    CHECK_EQ(entry.kind, roc::SlotKind::lost);
    CHECK_EQ(entry.event, roc::LinkEvent::none);
  }
  CHECK(!state.locked());

  // two rising phases do not decide, one does
  CHECK_EQ(tied_slot(state, {6, 7}).event, roc::LinkEvent::none);
  const auto decided = tied_slot(state, {7});
  CHECK_EQ(decided.kind, roc::SlotKind::pixel);
  CHECK_EQ(decided.pixel, kPixel & roc::kValueMask);
  CHECK_EQ(decided.event, roc::LinkEvent::realigned);
  CHECK(state.locked());
  CHECK(!state.tied());
  CHECK_EQ(state.offset(), 2);
  CHECK_EQ(feed(state, {kPixel})[0].kind, roc::SlotKind::pixel);

  // a later search that finds one phase decides as usual, and one that finds none keeps the tie
  roc::LockState searched(true, 5);
  lose_and_predict(searched);
  search(searched, {6, 7});
  CHECK_EQ(search(searched, {6}).event, roc::LinkEvent::realigned);
  CHECK_EQ(searched.offset(), 1);
  // the word is the one nearest to the stored delay, the later one at five bits, also from a
  // link that reads one word back
  roc::LockState wrapped(true, 5);
  lose_and_predict(wrapped);
  search(wrapped, {6, 7});
  tied_slot(wrapped, {0});
  CHECK_EQ(wrapped.offset(), 5);
  CHECK_EQ(wrapped.rise_offset(), -5);
  CHECK(!wrapped.word_back());
  roc::LockState back(true, 2);
  lose_and_predict(back);
  search(back, {9});
  CHECK(back.word_back());
  lose_and_predict(back);
  search(back, {6, 7});
  CHECK_EQ(tied_slot(back, {9}).event, roc::LinkEvent::realigned);
  CHECK_EQ(back.offset(), -3);
  CHECK_EQ(back.rise_offset(), -3);
  CHECK(back.word_back());

  roc::LockState idle(true, 5);
  lose_and_predict(idle);
  search(idle, {6, 7});
  CHECK_EQ(search(idle, {}).event, roc::LinkEvent::none);
  CHECK(idle.tied());
  CHECK(idle.searching());
}

// A locked link that rises at another phase relocks there at once, ahead of the lock-loss check,
// and a rise at its own phase changes nothing
TEST_CASE(lock_rise_at_another_phase) {
  roc::LockState state(true, 3);
  feed(state, {kPixel, kError, kError});
  CHECK_EQ(tied_slot(state, {3}).event, roc::LinkEvent::none);
  CHECK(state.locked());
  CHECK_EQ(state.offset(), 0);

  const auto entry = tied_slot(state, {6});
  CHECK_EQ(entry.kind, roc::SlotKind::pixel);
  CHECK_EQ(entry.pixel, kPixel & roc::kValueMask);
  CHECK_EQ(entry.event, roc::LinkEvent::realigned);
  CHECK(state.locked());
  CHECK_EQ(state.offset(), 3);

  // the error window starts empty after the relock
  feed(state, {kError, kError});
  CHECK(state.locked());

  // two rising phases are no rise
  CHECK_EQ(tied_slot(state, {1, 2}).event, roc::LinkEvent::none);
  CHECK_EQ(state.offset(), 3);

  // without the words of the phases the receiver cannot see a rise
  roc::LockState blind(true, 3);
  CHECK_EQ(blind.receive(kPixel).event, roc::LinkEvent::none);
}

// The word at a rise puts the new delay nearest to the stored one: a delay of 77 that rises at
// phase 0 takes 80, not 70, and at five bits either way the later word
TEST_CASE(lock_rise_nearest_word) {
  const auto delay_after = [](int trained_phase, int rising) {
    roc::LockState state(true, trained_phase);
    state.relock_at(7 * 10 + 7 - trained_phase);
    feed(state, {kPixel, kPixel, kPixel});
    tied_slot(state, {rising});
    return state.offset() + trained_phase;
  };
  CHECK_EQ(delay_after(7, 0), 80);
  CHECK_EQ(delay_after(7, 1), 81);
  CHECK_EQ(delay_after(7, 2), 82);
  CHECK_EQ(delay_after(7, 3), 73);
  CHECK_EQ(delay_after(7, 9), 79);
  CHECK_EQ(delay_after(0, 0), 80);
  CHECK_EQ(delay_after(2, 2), 82);

  // a move of a whole word less a bit or two reads one word back
  roc::LockState back(true, 0);
  back.relock_at(2);
  feed(back, {kPixel, kPixel, kPixel});
  const auto entry = tied_slot(back, {9});
  CHECK_EQ(back.offset(), -1);
  CHECK(back.word_back());
  CHECK_EQ(back.rise_offset(), -1);
  CHECK_EQ(entry.kind, roc::SlotKind::idle);
  CHECK_EQ(entry.event, roc::LinkEvent::realigned);

  // one word back already, the nearest delay a further word back is not taken
  roc::LockState twice(true, 0);
  twice.relock_at(-8);
  CHECK(twice.word_back());
  feed(twice, {kPixel, kPixel, kPixel});
  tied_slot(twice, {9});
  CHECK_EQ(twice.offset(), -1);
  CHECK(twice.word_back());
}

// A rise at another phase right after an idle slot may come from one word (a bit error in a gap, or
// a start bit sampled as 0), so it is only noted. For an earlier rise the idle slot is the one
// before the slot before. The link relocks at the next rise after an idle slot at the noted phase
// once the locked phase has read a pixel since the note, with the rising word as the entry. A
// start-bit error after the note relocks nothing, and a rise at the locked phase drops the note.
TEST_CASE(lock_rise_noted_after_idle) {
  roc::PhaseWords phases;
  phases.fill(kPixel);
  phases[5] = 0x2C3;

  roc::LockState error(true, 3);
  feed(error, {kIdle});
  CHECK_EQ(tied_slot(error, {5}).event, roc::LinkEvent::none);
  CHECK_EQ(error.offset(), 0);
  const auto entry = error.receive(kError, &phases, &phases);
  CHECK_EQ(entry.event, roc::LinkEvent::none);
  CHECK_EQ(entry.kind, roc::SlotKind::lost);
  CHECK(error.locked());
  CHECK_EQ(error.offset(), 0);

  // a second rise at the noted phase after a pixel relocks with the rising word
  roc::LockState again(true, 3);
  feed(again, {kIdle});
  tied_slot(again, {5});
  feed(again, {kPixel, kIdle});
  const auto rise = again.receive(kError, &phases, &phases);
  CHECK_EQ(rise.event, roc::LinkEvent::none);
  feed(again, {kIdle});
  roc::PhaseWords before;
  before.fill(kError);
  before[5] = kIdle;
  const auto relocked = again.receive(kError, &phases, &before);
  CHECK_EQ(relocked.event, roc::LinkEvent::realigned);
  CHECK_EQ(relocked.kind, roc::SlotKind::pixel);
  CHECK_EQ(relocked.pixel, 0x0C3u);
  CHECK_EQ(again.offset(), 2);

  // a rise at the locked phase drops the note, so the next rise at the noted phase is noted again
  roc::LockState dropped(true, 3);
  feed(dropped, {kIdle});
  tied_slot(dropped, {5});
  feed(dropped, {kPixel, kIdle});
  tied_slot(dropped, {3}, kPixel);
  feed(dropped, {kPixel, kIdle});
  CHECK_EQ(tied_slot(dropped, {5}).event, roc::LinkEvent::none);
  CHECK_EQ(dropped.offset(), 0);
  feed(dropped, {kPixel, kIdle});
  CHECK_EQ(tied_slot(dropped, {5}).event, roc::LinkEvent::realigned);
  CHECK_EQ(dropped.offset(), 2);

  // an earlier rise two slots after an idle slot is noted the same way
  roc::LockState earlier(true, 3);
  feed(earlier, {kIdle, kIdle, kIdle});
  CHECK_EQ(tied_slot(earlier, {1}).event, roc::LinkEvent::none);
  CHECK_EQ(earlier.offset(), 0);
  feed(earlier, {kPixel, kIdle, kIdle});
  CHECK_EQ(tied_slot(earlier, {1}).event, roc::LinkEvent::realigned);
  CHECK_EQ(earlier.offset(), -2);
}

// A link sampled on the edge fakes rises in random data (a zero pixel, then a lost start bit), so
// a rise that does not follow an idle slot is taken only after a steady word. A later rise needs
// the word before to repeat, an earlier one the two words before that. Constant pixels keep both
// relocks. After a gap the earlier rise follows an idle slot and is only noted.
TEST_CASE(lock_rise_needs_steady_word) {
  roc::PhaseWords phases;
  phases.fill(kPixel);

  roc::LockState later(true, 3);
  feed(later, {kPixel, kZeroPixel});
  CHECK_EQ(tied_slot(later, {4}).event, roc::LinkEvent::none);
  CHECK_EQ(later.receive(kError, &phases, &phases).event, roc::LinkEvent::none);
  CHECK(later.locked());
  CHECK_EQ(later.offset(), 0);

  roc::LockState earlier(true, 3);
  feed(earlier, {kPixel, kZeroPixel});
  CHECK_EQ(tied_slot(earlier, {1}).event, roc::LinkEvent::none);
  CHECK_EQ(earlier.offset(), 0);

  roc::LockState constant(true, 3);
  feed(constant, {kZeroPixel, kZeroPixel});
  CHECK_EQ(tied_slot(constant, {4}).event, roc::LinkEvent::realigned);
  CHECK_EQ(constant.offset(), 1);

  roc::LockState moved(true, 3);
  feed(moved, {kZeroPixel, kZeroPixel, kError});
  CHECK_EQ(tied_slot(moved, {1}).event, roc::LinkEvent::realigned);
  CHECK_EQ(moved.offset(), -2);

  roc::LockState gap(true, 3);
  feed(gap, {kPixel, kIdle, kIdle, kError});
  CHECK_EQ(tied_slot(gap, {1}).event, roc::LinkEvent::none);
  CHECK(gap.locked());
  CHECK_EQ(gap.offset(), 0);
}

// Link 10 sends 0x1FF and returns from a dropout 3 bits late at slot 326, 10 slots into frame 1,
// with jitter, so the model takes its relocks from the design. The link keeps lock at its old
// phase, and the design relocks it at its next rise, the start of frame 2 in slot 612. The model
// must keep the link locked up to that slot and give the rise there, so frame 2 takes the link.
// A relock handed in where the line shows no rise is still taken as a search.
TEST_CASE(lock_kept_relock_from_design) {
  const auto scenario = [](const std::string& pixel) {
    std::string text = "frames 4\nlead 20\ngap 40\nseed 7\njitter 100\nbit_offset 10 0 1\n"
                       "fault 10 0 226 325 stuck_low\nphase 10 0 326 3\n";
    for (int frame = 0; frame < 4; ++frame)
      text += "pattern_at 10 0 " + std::to_string(frame) + " constant " + pixel + "\n";
    return roc::parse_scenario_text(text);
  };
  std::string reason;

  roc::Model model(scenario("0x1FF"));
  CHECK(!model.follows_search(0, 10));
  CHECK(model.trained_delay(0, 10, 81, reason));
  CHECK(model.relock(0, 10, 612, 84, reason));
  CHECK(model.relock_plans(0, 10) != nullptr && model.relock_plans(0, 10)->front().rise);
  roc::BridgeCursor cursor(model);
  for (long slot = 330; slot < 572; ++slot) CHECK(cursor.entry(0, 10, slot).kind == roc::SlotKind::pixel);
  CHECK(cursor.entry(0, 10, 611).kind == roc::SlotKind::idle);
  CHECK_EQ(cursor.entry(0, 10, 612).event, roc::LinkEvent::realigned);
  CHECK(cursor.entry(0, 10, 612).kind == roc::SlotKind::pixel);
  CHECK_EQ(model.read_offset(0, 10, 613), 3);
  CHECK_EQ(model.frames(0)[2].start, 612);
  CHECK_EQ(model.frames(0)[2].present, roc::kAllLinks);
  CHECK_EQ(model.frames(0)[3].present, roc::kAllLinks);

  roc::Model search(scenario("0x1FF"));
  CHECK(search.trained_delay(0, 10, 81, reason));
  CHECK(search.relock(0, 10, 400, 84, reason));
  CHECK(!search.relock_plans(0, 10)->front().rise);
  roc::BridgeCursor lost(search);
  CHECK(lost.entry(0, 10, 399).kind == roc::SlotKind::lost);
  CHECK_EQ(lost.entry(0, 10, 400).event, roc::LinkEvent::realigned);
  CHECK(lost.entry(0, 10, 400).kind == roc::SlotKind::lost);

  // With 0x000 the rise at the return is only noted, and no error at the old phase confirms it.
  // A design relock in the next slot is therefore no relock at a rise and is taken as a search,
  // with the link LOST up to it.
  roc::Model noted(scenario("0x000"));
  CHECK(noted.trained_delay(0, 10, 81, reason));
  CHECK(noted.relock(0, 10, 327, 84, reason));
  CHECK(!noted.relock_plans(0, 10)->front().rise);
  roc::BridgeCursor unconfirmed(noted);
  CHECK(unconfirmed.entry(0, 10, 326).kind == roc::SlotKind::lost);
  CHECK_EQ(unconfirmed.entry(0, 10, 327).event, roc::LinkEvent::realigned);
  CHECK(unconfirmed.entry(0, 10, 327).kind == roc::SlotKind::lost);
}

// BIT ERRORS IN GAPS AND NOTED RISES

namespace {

// Link 3 trained at bit offset 3, frames of 256 random words from slot 20 with 40-word gaps
std::string gap_errors(const std::vector<std::pair<long, unsigned>>& words) {
  std::string text = "frames 3\nlead 20\ngap 40\nseed 11\nbit_offset 3 0 3\n";
  for (const auto& [slot, word] : words)
    text += "fault 3 0 " + std::to_string(slot) + " " + std::to_string(slot) + " word " + std::to_string(word) + "\n";
  return text;
}

struct LinkHistory {
  std::vector<long> lost;  // slots with a LOST entry
  int events = 0;
};

LinkHistory history(const roc::Model& model, int link) {
  LinkHistory result;
  roc::BridgeCursor cursor(model);
  for (long slot = 0; slot < model.stream().train_slots(0); ++slot) {
    const roc::BridgeEntry entry = cursor.entry(0, link, slot);
    if (entry.kind == roc::SlotKind::lost) result.lost.push_back(slot);
    if (entry.event != roc::LinkEvent::none) ++result.events;
  }
  return result;
}

void check_all_present(const roc::Model& model) {
  CHECK_EQ(model.frames(0).size(), std::size_t{3});
  for (const roc::FrameRecord& record : model.frames(0)) {
    CHECK_EQ(record.present, roc::kAllLinks);
    CHECK_EQ(record.unconfirmed, 0);
  }
}

}  // namespace

// One set bit below the start bit in the gap before frame 1 rises at phase 3 + k, where k counts
// the bit from the start bit. Bits 0 to 2 rise early in the next slot, the others later in the
// same slot. Each is only noted, and the start of frame 1 drops the note. The link counts the
// start-bit error of that word and nothing else.
TEST_CASE(lock_bit_error_in_gap) {
  for (int bit = 0; bit < 9; ++bit) {
    const roc::Model model(roc::parse_scenario_text(gap_errors({{290, 1u << bit}})));
    const LinkHistory seen = history(model, 3);
    CHECK(seen.lost == std::vector<long>{290});
    CHECK_EQ(seen.events, 0);
    CHECK_EQ(model.read_offset(0, 3, 700), 0);
    check_all_present(model);
  }
}

// Two bit errors at one phase in one gap have no pixel between them, so the second rise is no
// second rise after a pixel. Both words count a start-bit error.
TEST_CASE(lock_two_bit_errors_in_gap) {
  for (unsigned word : {0x020u, 0x002u}) {
    const roc::Model model(roc::parse_scenario_text(gap_errors({{285, word}, {295, word}})));
    const LinkHistory seen = history(model, 3);
    CHECK(seen.lost == (std::vector<long>{285, 295}));
    CHECK_EQ(seen.events, 0);
    check_all_present(model);
  }
}

// The same bit error in the gaps before frames 1 and 2. The start of frame 1 rises at the locked
// phase and drops the first note, so the second error is noted afresh although pixels came
// between the two.
TEST_CASE(lock_noted_rise_dropped_at_frame_start) {
  for (unsigned word : {0x020u, 0x002u}) {
    const roc::Model model(roc::parse_scenario_text(gap_errors({{290, word}, {586, word}})));
    const LinkHistory seen = history(model, 3);
    CHECK(seen.lost == (std::vector<long>{290, 586}));
    CHECK_EQ(seen.events, 0);
    check_all_present(model);
  }
}

// Link 3 sends 0x1FF and moves 3 bits late inside frame 0, which shows no rise. The start of
// frame 1 rises at phase 6 after the gap and is noted. A word of frame 1 with bit 2 clear gives a
// start-bit error at the old phase in the next slot, which relocks nothing. The start of frame 2
// is the second rise at phase 6 with pixels between, and the link relocks there with the rising
// word as the entry and no lock loss.
TEST_CASE(lock_second_rise_after_idle) {
  std::string text = "frames 4\nlead 20\ngap 40\nbit_offset 3 0 3\nphase 3 0 100 3\nfault 3 0 400 400 word 0x3FB\n";
  for (int frame = 0; frame < 4; ++frame) text += "pattern_at 3 0 " + std::to_string(frame) + " constant 0x1FF\n";
  const roc::Model model(roc::parse_scenario_text(text));
  const long second = model.scenario().frame_slot(0, 2);
  roc::BridgeCursor cursor(model);
  const roc::BridgeEntry error = cursor.entry(0, 3, 401);
  CHECK_EQ(error.kind, roc::SlotKind::lost);
  CHECK_EQ(error.event, roc::LinkEvent::none);
  for (long slot = 0; slot < model.stream().train_slots(0); ++slot) {
    const roc::BridgeEntry entry = cursor.entry(0, 3, slot);
    CHECK(entry.event == (slot == second ? roc::LinkEvent::realigned : roc::LinkEvent::none));
  }
  const roc::BridgeEntry rise = cursor.entry(0, 3, second);
  CHECK_EQ(rise.kind, roc::SlotKind::pixel);
  CHECK_EQ(rise.pixel, 0x1FFu);
  CHECK_EQ(model.read_offset(0, 3, second + 1), 3);
  CHECK_EQ(model.frames(0)[2].present, roc::kAllLinks);
  CHECK_EQ(model.frames(0)[3].present, roc::kAllLinks);
}

// RELOCK AT A NOTED PHASE AFTER A LOCK LOSS

namespace {

// Link 3 trained at bit offset 3, dropout from slot 300 and a return 3 bits late at slot 361,
// which rises at phase 6 after idle slots and is only noted
const char* const kReturn = "frames 3\nlead 20\ngap 40\nseed 11\nbit_offset 3 0 3\n"
                            "fault 3 0 300 360 stuck_low\nphase 3 0 361 3\n";

std::vector<std::pair<long, roc::LinkEvent>> link_events(const roc::Model& model, int link) {
  std::vector<std::pair<long, roc::LinkEvent>> events;
  roc::BridgeCursor cursor(model);
  for (long slot = 0; slot < model.stream().train_slots(0); ++slot) {
    const roc::LinkEvent event = cursor.entry(0, link, slot).event;
    if (event != roc::LinkEvent::none) events.emplace_back(slot, event);
  }
  return events;
}

}  // namespace

// Random pixels read start-bit errors at the old phase, so the link loses lock a few slots after
// the return. Phase 6 reads a start bit in each of the 16 slots after the note, and the link
// relocks there in the next one, 17 slots after its rise, with the word at phase 6 and no search.
TEST_CASE(lock_noted_run_after_return) {
  const roc::Model model(roc::parse_scenario_text(kReturn));
  const auto events = link_events(model, 3);
  CHECK_EQ(events.size(), std::size_t{2});
  if (events.size() != 2) return;
  CHECK_EQ(events[0].second, roc::LinkEvent::lock_lost);
  CHECK(events[0].first > 361 && events[0].first < 361 + roc::kNotedRun);
  CHECK_EQ(events[1].second, roc::LinkEvent::realigned);
  CHECK_EQ(events[1].first, 361L + roc::kNotedRun + 1);

  roc::BridgeCursor cursor(model);
  const roc::BridgeEntry entry = cursor.entry(0, 3, events[1].first);
  CHECK_EQ(entry.kind, roc::SlotKind::pixel);
  CHECK_EQ(entry.pixel, model.stream().word(0, 3, events[1].first) & 0x1FFu);
  CHECK_EQ(model.read_offset(0, 3, events[1].first + 1), 3);
  CHECK_EQ(model.frames(0)[1].present, 0xFFF7);
  CHECK_EQ(model.frames(0)[2].present, roc::kAllLinks);
}

// The same return with 0x004 pixels in frame 1, whose bit 2 the old phase reads as its start bit,
// and four 0x200 words at the return, which give the old phase the errors that lose lock in
// slot 364. The prediction at the old phase then reads a start bit in every slot but is held off
// while phase 6 reads start bits, and the link relocks at phase 6 in slot 378. One word without
// its start bit in slot 372 ends the run, and the prediction then relocks at the old phase within
// four slots, with no realignment.
TEST_CASE(lock_noted_run_holds_prediction) {
  const std::string text = std::string(kReturn) + "pattern_at 3 0 1 constant 0x004\nfault 3 0 361 364 word 0x200\n";
  const roc::Model held(roc::parse_scenario_text(text));
  const auto held_events = link_events(held, 3);
  CHECK_EQ(held_events.size(), std::size_t{2});
  if (held_events.size() == 2) {
    CHECK(held_events[0] == std::make_pair(364L, roc::LinkEvent::lock_lost));
    CHECK(held_events[1] == std::make_pair(378L, roc::LinkEvent::realigned));
  }
  roc::BridgeCursor cursor(held);
  CHECK_EQ(cursor.entry(0, 3, 378).pixel, 0x004u);
  CHECK_EQ(held.read_offset(0, 3, 379), 3);

  const roc::Model broken(roc::parse_scenario_text(text + "fault 3 0 372 372 word 0x004\n"));
  const auto broken_events = link_events(broken, 3);
  CHECK(broken_events.size() >= std::size_t{2});
  if (broken_events.size() < 2) return;
  CHECK(broken_events[0] == std::make_pair(364L, roc::LinkEvent::lock_lost));
  CHECK_EQ(broken_events[1].second, roc::LinkEvent::locked);
  CHECK(broken_events[1].first > 372 && broken_events[1].first <= 372 + roc::kRelockStarts);
  CHECK_EQ(broken.read_offset(0, 3, broken_events[1].first + 1), 0);
  for (const auto& [slot, event] : broken_events) CHECK(slot > 611 || event != roc::LinkEvent::realigned);
}

// Start-bit errors over the first four words of frame 2 (slots 560 to 563). The first one follows
// the gap and is noted at a later phase, whose bits in the random pixels after it break the run
// within a few slots. Every link with the errors loses lock at the fourth and relocks by
// prediction at its own phase four slots later, and no link realigns.
TEST_CASE(lock_noted_run_broken_at_frame_start) {
  const std::unique_ptr<roc::Model> model =
      roc::Model::load(std::string(ROC_CASES_DIR) + "/model_lost_start.scn");
  for (int link = 0; link < roc::kLinks; ++link) {
    const auto events = link_events(*model, link);
    if (link > 5) {
      CHECK(events.empty());
      continue;
    }
    CHECK(events == (std::vector<std::pair<long, roc::LinkEvent>>{{563, roc::LinkEvent::lock_lost},
                                                                   {567, roc::LinkEvent::locked}}));
    CHECK_EQ(model->read_offset(0, link, 600), 0);
  }
  CHECK_EQ(model->frames(0)[2].present, 0xFFC0);
  CHECK_EQ(model->frames(0)[3].present, roc::kAllLinks);
}
