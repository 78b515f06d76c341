#include "checks.h"

using namespace pk;
