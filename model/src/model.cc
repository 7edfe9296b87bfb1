#include "roc/model.h"

#include <algorithm>
#include <string>

#include "roc/lane.h"
#include "roc/order.h"
#include "roc/pixel.h"

namespace roc {

namespace {

int modulo(int value, int divisor) { return ((value % divisor) + divisor) % divisor; }

// Change of delay that a search makes for a move of bits since the current delay, -4 to +5
int nearest_change(int bits) { return modulo(bits + 4, kPhaseCount) - 4; }

}  // namespace

BridgeEntry receive_slot(LockState& state, const LinkStream& stream, int train, int link, long slot) {
  const unsigned word = stream.word_at(train, link, slot, state.offset());
  const bool rises = state.locked() || state.tied() || state.noted();
  if (!state.counting() && !rises && !state.forced()) return state.receive(word);
  // One read of the 29 line bits that the ten phases of this slot and of the slot before cover
  const unsigned long long bits = stream.bits_at(train, link, 10 * (slot - 1) + state.search_offset(0), 29);
  PhaseWords phases;
  PhaseWords before;
  for (int phase = 0; phase < kPhaseCount; ++phase) {
    phases[phase] = static_cast<unsigned>(bits >> (9 - phase)) & kWordMask;
    before[phase] = static_cast<unsigned>(bits >> (19 - phase)) & kWordMask;
  }
  return state.receive(word, &phases, rises || state.forced() ? &before : nullptr);
}

// LINK RECEIVER

LinkReceiver::LinkReceiver(const Model& model, int train, int link)
    : LinkReceiver(model, train, link, model.trained_phase(train, link)) {}

LinkReceiver::LinkReceiver(const Model& model, int train, int link, int trained_phase)
    : model_(model),
      train_(train),
      link_(link),
      state_(model.stream().trained(train, link), trained_phase),
      plans_(model.relock_plans(train, link)),
      shifts_(model.rise_shifts(train, link)),
      scans_(model.scans(train, link)) {}

bool LinkReceiver::planned() const {
  return plans_ != nullptr && plan_ < plans_->size() && slot_ >= (*plans_)[plan_].loss;
}

BridgeEntry LinkReceiver::next() {
  // EYE SCAN
  if (scans_ != nullptr && scan_ < scans_->size() && slot_ >= (*scans_)[scan_].first) {
    const ScanWindow& scan = (*scans_)[scan_];
    if (scan.end < 0 || slot_ < scan.end) {
      BridgeEntry entry;
      entry.kind = SlotKind::lost;
      if (slot_ == scan.first) {
        entry.event = LinkEvent::lock_lost;
        state_.begin_scan();
      }
      ++slot_;
      return entry;
    }
    state_.end_scan();
    ++scan_;
  }

  // RELOCK FROM THE DESIGN
  if (planned()) {
    const RelockPlan& plan = (*plans_)[plan_];

    // A link that kept lock through its move stays locked at its old offset, and only the
    // design's slot relocks it at a rise
    if (plan.rise) {
      if (slot_ == plan.slot) {
        state_.force_rise(modulo(plan.offset + state_.trained_phase(), kPhaseCount));
        ++plan_;
      } else {
        state_.hold_rise();
      }
      return receive_slot(state_, model_.stream(), train_, link_, slot_++);
    }

    BridgeEntry entry;
    entry.kind = SlotKind::lost;
    if (slot_ == plan.slot) {
      entry.event = LinkEvent::realigned;
      state_.relock_at(plan.offset);
      ++plan_;
    }
    ++slot_;
    return entry;
  }

  // RELOCK AT A RISE IN THE DESIGN'S SLOT
  if (shifts_ != nullptr) {
    for (const RiseShift& shift : *shifts_) {
      if (shift.own == shift.slot) continue;
      if (slot_ == shift.slot)
        state_.force_rise(shift.phase);
      else if (slot_ == shift.own)
        state_.hold_rise();
    }
  }
  return receive_slot(state_, model_.stream(), train_, link_, slot_++);
}

// MODEL

Model::Model(Scenario scenario)
    : scenario_(std::move(scenario)),
      stream_(scenario_),
      aligned_(scenario_.trains, false),
      frames_(scenario_.trains),
      offsets_(scenario_.trains, std::vector<std::vector<std::pair<long, int>>>(kLinks)) {
  for (int train = 0; train < scenario_.trains; ++train) {
    align(train);
    bool predicted = true;
    for (int link = 0; link < kLinks; ++link) predicted = predicted && follows_search(train, link);
    if (predicted) check_expectations(train);
  }
}

std::unique_ptr<Model> Model::load(const std::string& path) {
  return std::make_unique<Model>(load_scenario(path));
}

int Model::trained_phase(int train, int link) const {
  const int phase = scenario_.trained_phase(train, link);
  if (phase >= 0) return phase;
  const auto delay = trained_delays_.find({train, link});
  return delay == trained_delays_.end() ? 0 : delay->second % kPhaseCount;
}

int Model::read_offset(int train, int link, long slot) const {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks) return 0;
  if (!aligned_[train]) align(train);
  int offset = 0;
  for (const auto& [from, value] : offsets_[train][link]) {
    if (from > slot) break;
    offset = value;
  }
  return offset;
}

void Model::align(int train) const {
  std::vector<LinkReceiver> receivers;
  for (int link = 0; link < kLinks; ++link) receivers.emplace_back(*this, train, link);
  for (auto& offsets : offsets_[train]) offsets.clear();

  const auto receive = [&](SlotKinds& kinds, std::uint16_t& realigned) {
    realigned = 0;
    for (int link = 0; link < kLinks; ++link) {
      LinkReceiver& receiver = receivers[link];
      const BridgeEntry entry = receiver.next();
      kinds[link] = entry.kind;
      if (entry.event == LinkEvent::realigned) realigned = static_cast<std::uint16_t>(realigned | (1u << link));
      // A relock at a rise gives the rising word in its own slot, and the word nearest to the
      // stored delay from the next slot on
      auto& offsets = offsets_[train][link];
      const auto change = [&offsets](long from, int offset) {
        const int last = offsets.empty() ? 0 : offsets.back().second;
        if (offset != last) offsets.emplace_back(from, offset);
      };
      if (receiver.rose()) change(receiver.slot() - 1, receiver.rise_offset());
      change(receiver.slot(), receiver.offset());
    }
  };

  FrameAligner aligner(scenario_.matrix, scenario_.frames, scenario_.frame_period);
  const long slots = stream_.train_slots(train);
  SlotKinds kinds;
  SlotKinds next;
  std::uint16_t realigned = 0;
  std::uint16_t next_realigned = 0;
  receive(kinds, realigned);

  // Slots after the end of the readout are idle, so a late frame still closes and is checked, and
  // a set period goes on forcing frames on its grid until the numbers run out
  long slot = 0;
  const long limit = slots + (scenario_.frames + 1L) * std::max<long>(scenario_.frame_period, scenario_.frame_words());
  for (; !aligner.finished() && (slot < slots || aligner.busy() || aligner.forcing()); ++slot) {
    if (slot > limit) throw std::logic_error(scenario_.name + ": the aligner forces no frame on its grid");
    receive(next, next_realigned);
    aligner.step(slot, kinds, next, realigned, next_realigned);
    kinds = next;
    realigned = next_realigned;
  }
  frames_[train] = aligner.records();
  for (FrameRecord& record : frames_[train]) record.asic_frame = asic_frame(train, record.start);
  aligned_[train] = true;

  for (int link = 0; link < kLinks; ++link)
    if (receivers[link].searched() && scenario_.trained_phase(train, link) < 0 && follows_search(train, link))
      check_phase_independence(train, link, slot);
}

// Which phases a search sees depends on the trained bit offset, so a scenario that relies on
// the search must give that offset unless every offset gives the same entries. A trained delay
// handed in by the design gives it as well.
void Model::check_phase_independence(int train, int link, long slots) const {
  if (trained_delays_.count({train, link}) != 0) return;
  const auto entries = [&](int phase) {
    LinkReceiver receiver(*this, train, link, phase);
    std::vector<std::uint32_t> bits;
    for (long slot = 0; slot < slots; ++slot) bits.push_back(receiver.next().bits());
    return bits;
  };
  const std::vector<std::uint32_t> reference = entries(0);
  for (int phase = 1; phase < kPhaseCount; ++phase) {
    const std::vector<std::uint32_t> other = entries(phase);
    for (long slot = 0; slot < slots; ++slot) {
      if (other[slot] == reference[slot]) continue;
      throw CoverageError(scenario_.name + ": link " + std::to_string(link) + " of train " +
                          std::to_string(train) + " searches, and its entry at slot " +
                          std::to_string(slot) + " depends on the trained bit offset, so the scenario "
                          "must give it with bit_offset");
    }
  }
}

void Model::check_expectations(int train) const {
  for (const LinkExpectation& expectation : scenario_.expectations) {
    if (expectation.train != train) continue;
    const std::string where = scenario_.name + ":" + std::to_string(expectation.line) +
                              (expectation.relock ? ": expect_relock: " : ": expect_link: ");
    const std::vector<FrameRecord>& records = frames(train);
    if (records.empty() || records.back().number < expectation.frame)
      throw ScenarioError(where + "the core closes no frame " + std::to_string(expectation.frame));
    for (const FrameRecord& record : records) {
      if (record.number < expectation.frame) continue;
      if (expectation.last >= 0 && record.number > expectation.last) break;
      const bool present = ((record.present >> expectation.link) & 1u) != 0;
      if (present != expectation.present)
        throw ScenarioError(where + "the model has link " + std::to_string(expectation.link) +
                            (present ? " present in" : " absent from") + " frame " +
                            std::to_string(record.number));
      if (expectation.confirmed && ((record.unconfirmed >> expectation.link) & 1u) != 0)
        throw ScenarioError(where + "the model has link " + std::to_string(expectation.link) +
                            " unconfirmed in frame " + std::to_string(record.number));
    }
  }
}

const std::vector<FrameRecord>& Model::frames(int train) const {
  static const std::vector<FrameRecord> none;
  if (train < 0 || train >= scenario_.trains) return none;
  if (!aligned_[train]) align(train);
  return frames_[train];
}

const FrameRecord* Model::frame(int train, int frame) const {
  const auto& records = frames(train);
  const auto found = std::lower_bound(records.begin(), records.end(), frame,
                                      [](const FrameRecord& record, int number) { return record.number < number; });
  return found == records.end() || found->number != frame ? nullptr : &*found;
}

// The ASIC frame whose slots in the scenario's layout overlap the frame's most, the later one of
// two, or -1 when none does. Skews and phase moves are left out, as they shift a frame by a few
// slots only.
int Model::asic_frame(int train, long start) const {
  const long words = scenario_.frame_words();
  int best = -1;
  long best_overlap = 0;
  for (int frame = 0; frame < scenario_.frames; ++frame) {
    const long first = scenario_.frame_slot(train, frame);
    const long overlap = std::min(first, start) + words - std::max(first, start);
    if (overlap > 0 && overlap >= best_overlap) {
      best = frame;
      best_overlap = overlap;
    }
  }
  return best;
}

std::vector<std::uint16_t> Model::image_row(int train, int frame, int row) const {
  const int matrix = scenario_.matrix;
  std::vector<std::uint16_t> pixels(image_columns(matrix), 0);
  const FrameRecord* record = this->frame(train, frame);
  if (record == nullptr || row < 0 || row >= image_rows(matrix)) return pixels;

  for (int column = 0; column < image_columns(matrix); ++column) {
    const PixelSource source = image_source(matrix, {row, column});
    if ((record->present >> source.asic) & 1u) {
      const long slot = record->start + source.word + record->select[source.asic];
      const unsigned word =
          stream_.word_at(train, source.asic, slot, read_offset(train, source.asic, slot));
      pixels[column] = static_cast<std::uint16_t>(word & kValueMask);
    }
  }
  return pixels;
}

std::vector<std::uint8_t> Model::lane_frame(int train, int frame, int row, bool overrun) const {
  const FrameRecord* record = this->frame(train, frame);
  if (record == nullptr || row < 0 || row >= image_rows(scenario_.matrix)) return {};

  LaneHeader header;
  header.train = static_cast<unsigned>(train);
  header.frame = static_cast<unsigned>(frame);
  header.row = static_cast<unsigned>(row);
  header.overrun = overrun;
  header.present = record->present;
  header.sequence = sequence_number(scenario_.matrix, frame, row);
  header.unconfirmed = (record->unconfirmed >> (8 * row_band(scenario_.matrix, row))) & 0xFFu;
  return build_lane_frame(header, image_row(train, frame, row));
}

// LANE MAP AND CORE RESETS

std::vector<LaneFrameId> Model::physical_stream(int physical) const {
  std::vector<LaneFrameId> sent;
  for (int train = 0; train < scenario_.trains; ++train) {
    for (const FrameRecord& record : frames(train)) {
      for (int row = 0; row < image_rows(scenario_.matrix); ++row) {
        const long sequence = sequence_number(scenario_.matrix, record.number, row);
        if (cuts_.lost(train, sequence) || map_.physical_lane(train, sequence) != physical) continue;
        sent.push_back({train, record.number, row, sequence});
      }
    }
  }
  return sent;
}

bool Model::core_cut(int train, int logical, long last_sequence, std::string& reason) {
  if (train < 0 || train >= scenario_.trains) {
    reason = "train " + std::to_string(train) + " out of range";
    return false;
  }
  return cuts_.add(train, logical, last_sequence, reason);
}

int Model::lane_frame_lost(int train, int frame, int row) const {
  if (train < 0 || train >= scenario_.trains || frame < 0 || frame >= scenario_.frames || row < 0 ||
      row >= image_rows(scenario_.matrix))
    return -1;
  if (this->frame(train, frame) == nullptr) return 1;
  return cuts_.lost(train, sequence_number(scenario_.matrix, frame, row)) ? 1 : 0;
}

// RELOCKS OF THE DESIGN

bool Model::follows_search(int train, int link) const {
  return scenario_.integer_moves() || !stream_.moved(train, link);
}

const std::vector<RelockPlan>* Model::relock_plans(int train, int link) const {
  const auto found = plans_.find({train, link});
  return found == plans_.end() ? nullptr : &found->second;
}

const std::vector<RiseShift>* Model::rise_shifts(int train, int link) const {
  const auto found = shifts_.find({train, link});
  return found == shifts_.end() ? nullptr : &found->second;
}

bool Model::move_read(int train, int link, long slot, int bits, std::string& reason) {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks) {
    reason = "train or link out of range";
    return false;
  }
  const std::vector<PhaseMove>& moves = stream_.moves(train, link);
  const auto move = std::find_if(moves.begin(), moves.end(), [slot](const PhaseMove& other) { return other.slot == slot; });
  if (move == moves.end()) {
    reason = "link " + std::to_string(link) + " has no move at slot " + std::to_string(slot);
    return false;
  }
  if (bits != move->eighths / kPhaseSteps && bits != (move->eighths + kPhaseSteps - 1) / kPhaseSteps) {
    reason = "a move of " + std::to_string(move->eighths / static_cast<double>(kPhaseSteps)) +
             " bits does not read as " + std::to_string(bits);
    return false;
  }
  read_bits_[{train, link, slot}] = bits;
  aligned_[train] = false;
  ++generation_;
  return plan_relocks(train, link, reason);
}

bool Model::trained_delay(int train, int link, int delay_bits, std::string& reason) {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks || delay_bits < 0) {
    reason = "train, link or delay out of range";
    return false;
  }
  const int phase = scenario_.trained_phase(train, link);
  if (phase >= 0 && delay_bits % kPhaseCount != phase) {
    reason = "delay " + std::to_string(delay_bits) + " of link " + std::to_string(link) +
             " disagrees with its bit_offset " + std::to_string(phase);
    return false;
  }
  // The phase labels of the receiver follow the training of the design, because which rise
  // relocks in which slot depends on them.
  const int before = trained_phase(train, link);
  trained_delays_[{train, link}] = delay_bits;
  if (trained_phase(train, link) != before || relocks_.count({train, link}) != 0) {
    aligned_[train] = false;
    ++generation_;
  }
  return relocks_.count({train, link}) == 0 || plan_relocks(train, link, reason);
}

bool Model::relock(int train, int link, long slot, int delay_bits, std::string& reason) {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks || slot < 0 ||
      slot >= stream_.train_slots(train) + scenario_.frame_words()) {
    reason = "train, link or slot out of range";
    return false;
  }

  // A search that the model follows itself must agree with the one handed in. A relock at a rise
  // may land one slot from the model's own, because the model does not see the fraction of a
  // bit of each link, and the model then moves its relock to the design's slot.
  if (follows_search(train, link)) {
    struct OwnRelock {
      long slot = 0;
      int offset = 0;
      int phase = 0;
    };
    std::vector<RiseShift>& shifts = shifts_[{train, link}];
    const auto taken = [&shifts](long own) {
      return std::any_of(shifts.begin(), shifts.end(), [own](const RiseShift& shift) { return shift.slot == own; });
    };
    std::vector<OwnRelock> near;
    LinkReceiver receiver(*this, train, link);
    while (receiver.slot() <= slot + 1) {
      const BridgeEntry entry = receiver.next();
      const long at = receiver.slot() - 1;
      if (entry.event == LinkEvent::realigned && at >= slot - 1 && (at == slot || (receiver.rose() && !taken(at))))
        near.push_back({at, receiver.offset(), receiver.phase()});
    }
    const auto exact = std::find_if(near.begin(), near.end(), [slot](const OwnRelock& own) { return own.slot == slot; });
    const OwnRelock* own = exact != near.end() ? &*exact : near.empty() ? nullptr : &near.front();
    if (own == nullptr) {
      if (shifts.empty()) shifts_.erase({train, link});
      reason = "the model has no realignment of link " + std::to_string(link) + " within one slot of slot " +
               std::to_string(slot);
      return false;
    }
    const auto delay = trained_delays_.find({train, link});
    if (delay != trained_delays_.end() && delay_bits - delay->second != own->offset) {
      if (shifts.empty()) shifts_.erase({train, link});
      reason = "the model realigns link " + std::to_string(link) + " at offset " + std::to_string(own->offset) +
               ", not " + std::to_string(delay_bits - delay->second);
      return false;
    }
    if (taken(slot)) return true;
    const std::vector<RiseShift> before = shifts;
    shifts.push_back({own->slot, slot, own->phase});
    std::sort(shifts.begin(), shifts.end(), [](const RiseShift& a, const RiseShift& b) { return a.slot < b.slot; });
    if (own->slot == slot) return true;
    aligned_[train] = false;
    ++generation_;

    // The moved relock must read at the same offset in its new slot
    LinkReceiver moved(*this, train, link);
    BridgeEntry entry;
    while (moved.slot() <= slot) entry = moved.next();
    if (entry.event == LinkEvent::realigned && moved.offset() == own->offset) return true;
    reason = "the model cannot move its realignment of link " + std::to_string(link) + " from slot " +
             std::to_string(own->slot) + " to slot " + std::to_string(slot) + " at offset " +
             std::to_string(own->offset);
    shifts = before;
    if (shifts.empty()) shifts_.erase({train, link});
    ++generation_;
    return false;
  }

  std::vector<DesignRelock>& relocks = relocks_[{train, link}];
  const std::vector<DesignRelock> before = relocks;
  const auto same = std::find_if(relocks.begin(), relocks.end(),
                                 [&](const DesignRelock& other) { return other.slot == slot; });
  if (same != relocks.end()) {
    if (same->delay_bits == delay_bits) return true;
    reason = "link " + std::to_string(link) + " already relocked at slot " + std::to_string(slot) +
             " with delay " + std::to_string(same->delay_bits);
    return false;
  }
  relocks.push_back({slot, delay_bits});
  std::sort(relocks.begin(), relocks.end(),
            [](const DesignRelock& a, const DesignRelock& b) { return a.slot < b.slot; });

  aligned_[train] = false;
  ++generation_;
  if (plan_relocks(train, link, reason)) return true;
  relocks = before;
  std::string ignored;
  if (relocks.empty()) relocks_.erase({train, link});
  plan_relocks(train, link, ignored);
  return false;
}

// Each relock closes the moves since the one before. The line then counts as moved by the whole
// number of bits, floor or ceiling of the moves so far, that the new delay reads aligned.
bool Model::plan_relocks(int train, int link, std::string& reason) {
  const std::vector<PhaseMove>& moves = stream_.moves(train, link);
  for (std::size_t index = 0; index < moves.size(); ++index) {
    const auto read = read_bits_.find({train, link, moves[index].slot});
    stream_.set_move_bits(train, link, index,
                          read != read_bits_.end() ? read->second : move_read_bits(moves[index].eighths));
  }
  plans_.erase({train, link});
  const auto found = relocks_.find({train, link});
  if (found == relocks_.end()) return true;

  const auto delay = trained_delays_.find({train, link});
  const int phase = scenario_.trained_phase(train, link);
  std::vector<RelockPlan> plans;
  std::size_t next_move = 0;
  int eighths = 0;
  int whole = 0;
  int offset = 0;
  for (const DesignRelock& relock : found->second) {
    const std::string where = "relock of link " + std::to_string(link) + " at slot " + std::to_string(relock.slot);
    const std::size_t first = next_move;
    while (next_move < moves.size() && moves[next_move].slot < relock.slot) eighths += moves[next_move++].eighths;
    if (next_move == first) {
      reason = where + ": no phase move since the relock before";
      return false;
    }

    // New offset from the trained phase
    const int low = eighths / kPhaseSteps;
    const int high = (eighths + kPhaseSteps - 1) / kPhaseSteps;
    int moved_to = 0;
    if (delay != trained_delays_.end()) {
      moved_to = relock.delay_bits - delay->second;
    } else if (phase >= 0) {
      moved_to = offset + nearest_change(relock.delay_bits - phase - offset);
    } else if (eighths % kPhaseSteps != kPhaseSteps / 2) {
      moved_to = offset + nearest_change((eighths + kPhaseSteps / 2) / kPhaseSteps - offset);
    } else {
      reason = where + ": a move of a whole number of bits and a half needs the trained delay or bit_offset";
      return false;
    }

    int total = 0;
    if (modulo(moved_to - low, kPhaseCount) == 0) {
      total = low;
    } else if (modulo(moved_to - high, kPhaseCount) == 0) {
      total = high;
    } else {
      reason = where + ": offset " + std::to_string(moved_to) + " does not read a move of " +
               std::to_string(eighths / static_cast<double>(kPhaseSteps)) + " bits aligned";
      return false;
    }
    if (total < whole) {
      reason = where + ": the line would move back by " + std::to_string(whole - total) + " bits";
      return false;
    }

    stream_.set_move_bits(train, link, first, total - whole);
    for (std::size_t index = first + 1; index < next_move; ++index) stream_.set_move_bits(train, link, index, 0);
    plans.push_back({moves[first].slot, relock.slot, moved_to});
    whole = total;
    offset = moved_to;
  }
  plans_[{train, link}] = plans;

  // RELOCKS AT A RISE
  // The design relocks a locked link only at a rise at the new phase that its rule takes: a second
  // rise after idle at a noted phase, or a rise after a steady word. A relock is taken as one when
  // the model's receiver, held at the old offset, keeps lock from the move to the relock slot, lands
  // on the design's offset there and takes such a rise in that slot or the one before. Any other
  // relock stays a search with the link LOST up to it.
  std::vector<RelockPlan>& stored = plans_[{train, link}];
  const int trained = trained_phase(train, link);
  for (RelockPlan& plan : stored) {
    plan.rise = true;
    const int phase = modulo(plan.offset + trained, kPhaseCount);
    LinkReceiver receiver(*this, train, link);
    bool taken = false;
    while (plan.rise && receiver.slot() <= plan.slot) {
      const long slot = receiver.slot();
      const BridgeEntry entry = receiver.next();
      if (slot >= plan.loss && slot < plan.slot && (!receiver.locked() || entry.event != LinkEvent::none))
        plan.rise = false;
      if (slot == plan.slot && (entry.event != LinkEvent::realigned || receiver.offset() != plan.offset))
        plan.rise = false;
      if (slot >= plan.slot - 1 && slot <= plan.slot && receiver.rise_phase() == phase && receiver.rise_taken())
        taken = true;
    }
    plan.rise = plan.rise && taken;
  }
  return true;
}

// EYE SCANS OF THE DESIGN

const std::vector<ScanWindow>* Model::scans(int train, int link) const {
  const auto found = scans_.find({train, link});
  return found == scans_.end() ? nullptr : &found->second;
}

// The design refuses a scan of a link that is not locked, so the model does as well
bool Model::scan(int train, int link, long first, long end, std::string& reason) {
  if (train < 0 || train >= scenario_.trains || link < 0 || link >= kLinks || first < 1 ||
      first >= stream_.train_slots(train) + scenario_.frame_words() || (end >= 0 && end <= first)) {
    reason = "train, link or slots out of range";
    return false;
  }
  const std::string where = "scan of link " + std::to_string(link) + " at slot " + std::to_string(first);
  const auto by_first = [](const ScanWindow& a, const ScanWindow& b) { return a.first < b.first; };

  const std::vector<ScanWindow>* known = scans(train, link);
  const std::vector<ScanWindow> before = known == nullptr ? std::vector<ScanWindow>{} : *known;
  const auto same = std::find_if(before.begin(), before.end(), [first](const ScanWindow& other) { return other.first == first; });
  std::vector<ScanWindow> after = before;
  if (same != before.end()) {
    if (same->end == end) return true;
    if (same->end >= 0) {
      reason = where + " already ends at slot " + std::to_string(same->end);
      return false;
    }
    after[same - before.begin()].end = end;
  } else {
    // Lock state in the slot before, with the scans taken so far
    LinkReceiver receiver(*this, train, link);
    while (receiver.slot() < first) receiver.next();
    if (!receiver.locked() || receiver.planned()) {
      reason = where + ": the link is not locked, so the design refuses the scan";
      return false;
    }
    after.push_back({first, end});
    std::sort(after.begin(), after.end(), by_first);
  }
  for (std::size_t index = 0; index + 1 < after.size(); ++index) {
    if (after[index].end > after[index + 1].first) {
      reason = where + " overlaps the scan at slot " + std::to_string(after[index + 1].first);
      return false;
    }
  }

  scans_[{train, link}] = after;
  aligned_[train] = false;
  ++generation_;
  return true;
}

// CURSOR

BridgeEntry BridgeCursor::entry(int train, int link, long slot) {
  const Scenario& scenario = model_.scenario();
  if (train < 0 || train >= scenario.trains || link < 0 || link >= kLinks || slot < 0) return {};

  if (!receiver_ || train != train_ || link != link_ || slot < receiver_->slot() - 1 ||
      generation_ != model_.generation()) {
    train_ = train;
    link_ = link;
    generation_ = model_.generation();
    receiver_ = std::make_unique<LinkReceiver>(model_, train, link);
  }
  while (receiver_->slot() <= slot) {
    last_ = receiver_->next();
    last_.train_start = receiver_->slot() == 1;
  }
  return last_;
}

}  // namespace roc
