#include <cmath>
#include <cstdio>
#include <fstream>
#include <string>
#include <unistd.h>

#include "input.h"
#include "netlist.h"
#include "spef.h"

using namespace eco;

static int failures = 0, passes = 0;

static void check(bool ok, const char* what) {
  if (ok) {
    ++passes;
  } else {
    ++failures;
    std::printf("FAIL %s\n", what);
  }
}

static bool near(double a, double b) { return std::fabs(a - b) <= 1e-6; }

// the database keeps its own bracket escapes; SPEF escapes the dot as well
static const char* netlist = R"(eco-design 1
design tiny
digest 00
dbu 1000
die 0 0 20000 20000
core 1000 1000 19000 19000
start_area 10
spent_area 0
round 1
master BUF core 270 270
inst u1 BUF 2000 2000 R0 placed -
inst blk.u\[2\] BUF 4000 2000 R0 placed -
inst u3 BUF 4000 4000 R0 placed -
port in1 input n0
port out1 output n9
net n0 signal -
net blk.n\[1\] signal -
net n9 signal -
conn n0 u1/A
conn blk.n\[1\] u1/Y
conn blk.n\[1\] blk.u\[2\]/A
conn blk.n\[1\] u3/A
conn n9 u3/Y
end
)";

static const char* parasitics = R"(*SPEF "IEEE 1481-1998"
*DESIGN "tiny"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 u1
*2 blk\.u\[2\]
*3 u3
*4 blk\.n\[1\]
*5 n9
*6 nowhere

*PORTS
in1 I
out1 O

*D_NET *4 0.0045
*CONN
*I *1:Y O *C 2.0 2.0 *D BUF
*I *2:A I *C 4.0 2.0 *D BUF
*I *3:A I
*CAP
1 *4:1 0.002
2 *2:A 0.001
3 *3:A 0.001
4 *4:1 *5:1 0.0005
*RES
1 *1:Y *4:1 0.01
2 *4:1 *2:A 0.02
3 *4:1 *3:A 0.03
*END

*D_NET *5 0.001 // a comment
*CONN
*I *3:Y O
*P out1 O
*CAP
1 *5:1 0.0005
2 out1 0.0005
*RES
1 *3:Y *5:1 0.001
2 *5:1 out1 0.001
*END

*D_NET *6 0.001
*CONN
*CAP
1 *6:1 0.001
*END
)";

int main() {
  std::string path = "/tmp/eco_unit_spef_" + std::to_string(::getpid()) + ".txt";
  std::ofstream(path) << netlist;
  Design design = readDesign(path);
  std::remove(path.c_str());

  auto pinCap = [&](int pin) { return design.pins[size_t(pin)].instance >= 0 ? 0.5 : 0.0; };
  Parasitics result = parseSpef(parasitics, "tiny.spef", design, pinCap);
  int net = design.findNet("blk.n\\[1\\]");
  check(net >= 0, "escaped net in the design");
  check(result.extractedNets == 2 && result.unknownNets == 1, "two nets matched, one unknown");
  if (net >= 0) {
    const NetParasitics& entry = result.nets[size_t(net)];
    check(entry.extracted, "net with database escapes matched");
    check(near(entry.wireCap, 4.5), "ground and coupling caps in fF");
    // 10 ohm into 5.5 fF, then 20 ohm into 1.5 fF
    check(near(entry.delayTo(design.findPin("blk.u\\[2\\]/A")), 0.085), "Elmore delay to the near sink");
    check(near(entry.delayTo(design.findPin("u3/A")), 0.1), "Elmore delay to the far sink");
    check(entry.sinks.size() == 2, "the driver is no sink");
  }
  int output = design.findNet("n9");
  check(result.nets[size_t(output)].extracted && near(result.nets[size_t(output)].wireCap, 1.0), "port net");
  check(result.nets[size_t(output)].sinks.size() == 1 &&
            result.nets[size_t(output)].sinks[0].first == design.findPin("/out1"),
        "port sink");
  check(!result.nets[size_t(design.findNet("n0"))].extracted, "net without a D_NET left to the estimate");

  bool threw = false;
  try {
    parseSpef("*SPEF \"x\"\n*C_UNIT 1 XF\n", "bad.spef", design, pinCap);
  } catch (const InputError& error) {
    threw = error.where() == "bad.spef:2";
  }
  check(threw, "an unknown unit names its line");

  std::printf("%d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
