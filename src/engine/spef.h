#pragma once

#include <functional>
#include <string>
#include <utility>
#include <vector>

#include "netlist.h"

namespace eco {

struct NetParasitics {
  bool extracted = false;
  float wireCap = 0;                           // fF, coupling counted to ground
  std::vector<std::pair<int, float>> sinks;    // design pin, Elmore delay from the driver in ps
  float delayTo(int pin) const;
};

struct Parasitics {
  std::string path;
  std::vector<NetParasitics> nets;             // by design net
  size_t extractedNets = 0;
  size_t unknownNets = 0;
};

// pinCap gives the Liberty capacitance of a design pin in fF, added at the sink nodes
Parasitics readSpef(const std::string& path, const Design& design, const std::function<double(int)>& pinCap,
                    const std::string& namedIn, long namedLine);
Parasitics parseSpef(const std::string& text, const std::string& path, const Design& design,
                     const std::function<double(int)>& pinCap);

std::string unescapeName(std::string_view name);

}
