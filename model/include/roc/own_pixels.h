#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "roc/aligner.h"
#include "roc/scenario.h"

namespace roc {

class Model;

// Words that the ASIC of a link sends in one frame, in readout order, before any fault
std::vector<unsigned> asic_words(const Scenario& scenario, int train, int frame, int link);

// Whether a fault of the scenario changes any of those words on the line
bool fault_changes_frame(const Scenario& scenario, int train, int frame, int link);

// Every link present in the image with its unconfirmed bit clear must hold the words of its ASIC's
// frame with the image's number, and no fault may have changed them. Rows are in image order,
// each in column order. Gives one message for every link that fails.
std::vector<std::string> check_own_pixels(const Scenario& scenario, int train, const FrameRecord& record,
                                          const std::vector<std::vector<std::uint16_t>>& rows);

// The same for every image of the model's train
std::vector<std::string> check_own_pixels(const Model& model, int train);

}  // namespace roc
