#pragma once

#include <string>
#include <vector>

#include "passes.h"
#include "timing.h"

namespace eco {

// both return false when the file cannot be written
bool writeChanges(const std::string& path, const Design& design, const std::vector<EditRecord>& edits);
bool writeReport(const std::string& path, const Design& design, const Timer& timer, const Engine& engine);

std::string formatValue(double value);

}
