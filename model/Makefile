BUILD ?= ../build/model

CXX ?= g++
CXXFLAGS ?= -O2
CXXFLAGS += -std=c++17 -Wall -Wextra -Iinclude

LIBRARY_SOURCES := src/can_fd.cpp src/lin.cpp src/matcher.cpp src/model.cpp src/serial.cpp
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:src/%.cpp=$(BUILD)/%.o)
HEADERS := include/saltation_model.hpp $(wildcard src/*.hpp)

all: $(BUILD)/saltation_model $(BUILD)/libsaltation_model.a

$(BUILD)/saltation_model: $(BUILD)/main.o $(BUILD)/libsaltation_model.a
	$(CXX) $(CXXFLAGS) -o $@ $^

$(BUILD)/libsaltation_model.a: $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/%.o: src/%.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

.PHONY: all clean
